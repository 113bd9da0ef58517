# Survivors of the mutant check proved equal to the original RTL, each on a generated copy of
# its file; a failed, timed-out or unfinished proof fails the target.
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_LIST := formal/mutants.toml
MUTANT_CASES := tests/cases/mutants/not_equal.toml

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	@python3 scripts/mutant_proof.py --mutants $(MUTANT_LIST) --work $(MUTANT_PROOFS)

# the proofs must find a counterexample for mutants that change the ports
mutant-proofs-case:
	@python3 scripts/mutant_proof.py --mutants $(MUTANT_CASES) --work $(MUTANT_PROOFS)/cases --expect-counterexample
