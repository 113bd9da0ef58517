# equivalence of a netlist with its RTL
EQUIV_CMD := python3 tools/eqcheck/prove.py
EQUIV_VERSION_CMD := eqcheck --version
