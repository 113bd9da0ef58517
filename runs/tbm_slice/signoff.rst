Slice sign-off runs
===================

The first whole run (``signoff run signoff/tbm_slice.toml --out
build/signoff/tbm_slice``) was on the SLVT layout of commit 89126f7.
It passed placement, size, design, coverage, grid, bench, macros, lvs,
electrical, parasitics, corners, slack (42 of 42 items, every mode and
corner), gatesim, drc, routing and mutants, and failed these:

.. code-block:: text

   FAIL  structure    fail constant_output: 9 constant outputs not listed ...: rec_data[119] ...
                      fail unread_input: 69 unread inputs not listed ...: frame_data[100] ...
   FAIL  crossings    fail unlisted/func: 1090 crossings with no [[crossing]] entry ...
   FAIL  equiv        fail outputs: 4 of 151 outputs differ from the synthesised netlist: scan_out[0] ...
   FAIL  rtl          fail registers: 19310 of 19315 registers' next states differ from the RTL ...
   ERROR power        error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

The machine then ran out of memory and the run was killed before clocks,
sdc, constrained, exceptions, levels, goals and record had reported.

The unread inputs are the frame's cache, prot and qos fields of AW and AR,
which no record carries, and its reserved bits 511:465; the constant outputs
are record bits 127:119, which the record format holds at zero.
Both are now listed under ``[[allow]]``.
The crossings are the two reset synchronizers, the ring node's handshake
(request and acknowledge through two-stage synchronizers, and the held
request and response fields that they qualify) and ``rst_n`` read into the
ring domain through a synchronizer, now listed under ``[[crossing]]``.
Scan, added after synthesis, is listed under ``[[inserted]]`` with
``scan_en`` held at 0.

A second check of structure and crossings (``--only structure,crossings
--out build/signoff/slice_logic``) passed structure and failed one item:

.. code-block:: text

   fail synchroniser/rst_n: rst_n to u_ring_node.u_bridge.u_ring_sync.stage1[1]: stage 1 of 2
   (u_ring_node.u_bridge.u_ring_sync.stage1[1]) must feed one flip-flop of its own clock and nothing
   else, and feeds scan_out[3], u_ring_node.u_bridge.u_ring_sync.stage2[1]

The scan swap had made that first stage a scan flip-flop, and the stitch had
ended chain 3 on it, because the database writes a bus bit as
``stage1\[1\]`` and the first-stage pattern only took ``stage1[1]``.
The pattern now takes both forms, and the swap keeps all three first stages
plain (``u_clk_sync.stage1`` and both bits of ``u_ring_sync.stage1``).

Power and IR cannot run at this level: the specification's macro power
names ``fakeregfile_64x64``, which the slice at two engines does not
contain, since its ID tables are 128 deep.

The second whole run (``make signoff-slice``, four jobs, 1 h 21 min, 10.7 GB
at most) was on the clean build of commit 77b8200, the layout that CI
builds, and was the first to reach every check:

.. code-block:: text

   PASS  lock size placement structure grid design coverage lvs equiv parasitics
         slack corners macros routing crossings rtl bench gatesim drc mutants goals
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   OPEN  power, ir    error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout ...
   ERROR sdc, exceptions, constrained, clocks
                      error run: openroad had not finished after 60 minutes ...
   ERROR record       error run: runs/signoff.csv has no row for tbm_slice ...
   SIGNOFF FAIL tbm_slice (not signed off): 21 passed; failed: clocks, electrical, sdc,
         constrained, exceptions, record; open: power, ir

``ring_rst_n`` had a repair buffer after placement, so the port buffering
before the tree passed it by, and setup repair then took that buffer out.
The slice's flow now gives every port left without a buffer a new one after
each repair (commit 2d99d41, ``port ring_rst_n gets a buffer`` in the tree
stage's log).
The four checks that share the constraint audit stopped at its one-hour
time-out; the configuration now triples every time-out (``patience = 3``).
The record check needs a run with ``--record``.

Mutants passed both bars, with seven survivors (three of all, four in
control).
Each was applied by hand to a copy of the RTL and run on the bench.
Five now fail it through new sections of existing runs (commit 6cdd2a7):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run that now fails on it
     - Message on the mutant
   * - free list of engine 0: a group ignores free entries below it
     - ``overflow``
     - unexpected overflow record one request early
   * - W pointer skip count of engine 1 loses bit 4
     - ``overflow``
     - no frame credit for 20000 cycles (the slice hangs)
   * - W-done of engine 0 writes the W pointer of another row
     - ``table_patterns``, ``early_w``
     - record mismatch, CRC 0 with the signature-lost flag
   * - W-done queue slot of engine 0 matched when empty
     - ``beat_order``
     - record mismatch, CRC 0 with the signature-lost flag
   * - write tracker misses a queued AW of the same id
     - ``early_w``
     - record mismatch, CRC 0 with the signature-lost flag

Two are equivalent at the ports, by reasoning and a bench run, not by
proof.
The ring bridge's ``hold_wdata`` loaded in every ring cycle but the
accepting one is wrong only between the accepting edge and the next ring
edge, and the clk side reads it at least two clk edges after the request
rises through its synchronizer.
A read enable of engine 1's request store held high only reads more often,
because the data is used only in the cycle after the real enable and is
zero otherwise.
The slice mutants record gives the proofs for both and a later run of the
mutant check.
The DRC deck ran on 48 of the die's 240 windows, as the check draws them.

The third whole run (``signoff run signoff/tbm_slice.toml -j 4 --record``,
1 h 6 min) was on a clean build of commit 91fac32 on a new machine, whose
slice layout is the one of commit 2d99d41 (setup +61.2 ps at SS and hold
+10.0 ps at FF in the flow's own report, as before).
It is the first run in which every check reported:

.. code-block:: text

   PASS  lock placement size structure grid design coverage lvs equiv parasitics
         electrical slack corners macros crossings bench routing rtl gatesim drc
         mutants exceptions constrained clocks sdc goals
   OPEN  power        error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   FAIL  record       fail pending/*: nothing fails under the pending row tbm_slice:record: remove the row
   N/A   frozen antenna rebuilt levels faults
   SIGNOFF FAIL tbm_slice (not signed off): 26 passed; failed: record; open: power, ir

The constraint audit finished in 66 minutes under the tripled time-outs.
Its exceptions item notes that 333 of 59,334 compare points (engine fold
data) rest on 20,000 random cycles rather than a proof.
The run wrote the slice's 17 figures to ``runs/signoff.csv`` (setup slack
61.2 ps, hold slack 9.4 ps, 53,498 synthesized cells, 1,000 frames per
kcycle, record latency 8 cycles), and its record row is therefore removed
from the pending list.
Mutants passed with two survivors, the two argued equivalent above.
Power and IR stay open, for the reason given in the pending list.

A fourth whole run (``signoff run signoff/tbm_slice.toml -j 4``, 1 h 20 min,
same layout) followed the removal of the record row and ended open, with
power and IR alone outstanding:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF OPEN tbm_slice (not signed off): 27 passed; open: power, ir;
         not applicable: frozen, antenna, rebuilt, levels, faults

The top's levels check then reads that verdict and is open too (``--only
levels``): ``build/signoff/tbm_slice/report.json says OPEN``.

Signed off
----------

The locked slice limits now name only the macros that the slice contains,
so power and IR run.
The slice was rebuilt with its denser grid (run record "Slice power grid for
sign-off IR") and the budgets measured on the routed top (commit 5a62059 for
every slice input; feed points of commit e8e83d7), and its whole run
(``signoff run signoff/tbm_slice.toml -j 4 --record``, 69 min, run
``slice_signoff_pass``) passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 1404 points of power.sources; VSS at the 1406 points of power.sources
   PASS  drc          3 of 3 items passed
         note: the deck ran on 48 of the die's 240 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PASS tbm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (2d99d41)
     - This run
   * - setup slack (func, SS)
     - +61.2 ps
     - +31.6 ps (ID table read into the W-done skip of engine 0)
   * - hold slack (FF)
     - +9.4 ps
     - +6.2 ps
   * - power at TT
     - not run
     - 102.0 mW
   * - IR drop, VDD and VSS
     - not run
     - 0.658% and 0.584% (limit 1.0%)
   * - cell area
     - 12,708.6 um2
     - 12,717.7 um2
   * - utilization of the core
     - not recorded
     - 69.6% (cells and macros)

Mutants kept the same two survivors (the bridge's ``hold_wdata`` and engine
1's request store read enable); the first is proved equal with at least one
``clk`` edge per ring cycle and the second rests on reasoning (run record
"Slice mutants").
The DRC deck ran on 48 of the 240 windows that the check draws.

Release run from a clean checkout
---------------------------------

``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a clean
clone of commit eef8b78 (run ``release_signoff``) built the slice to GDS
with the mended macro vias (936ede3) and the budgets of 41a60b1, and its
whole run ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 591 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  drc          3 of 3 items passed, 1064 s
         note: the deck ran on 48 of the die's 240 windows; --seed draws others
   PASS  sdc          21 of 21 items passed, 3077 s
   SIGNOFF PASS tbm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where the locked files are not found beside it, so ``lock``
printed N/A; ``signoff run signoff/tbm_slice.toml --only lock`` in the same
clone, once the locked files were reachable, passed (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run on 5a62059
     - Release run
   * - setup slack (func, SS)
     - +31.6 ps
     - +18.3 ps (``frame_data[427]`` into ``u_decoder.input_word``)
   * - hold slack (FF)
     - +6.2 ps
     - +9.6 ps (``scan_in[2]`` into a record slot)
   * - power at TT
     - 102.0 mW
     - 102.0 mW
   * - IR drop, VDD and VSS
     - 0.658% and 0.584%
     - 0.657% and 0.638% (limit 1.0%), at engine 0's microcode store
   * - cell area
     - 12,717.7 um2
     - 12,659 um2

The mutant check drew the same two survivors as before.

Release 1.0 run
---------------

``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean clone of commit a153892 (run ``release_1_0``) rebuilt the slice from
synthesis; no slice input had changed since the release run above, and the
figures came out the same (setup +18.3 ps, hold +9.6 ps, 102.0 mW, IR
0.657% and 0.638%, 12,659 um2 of cells).
With the locked limits beside the clone, ``lock`` passed as well:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1888 s
   PASS  mutants      2 of 2 items passed, 1981 s
   PASS  sdc          21 of 21 items passed, 4194 s
   SIGNOFF PASS tbm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's run took 70 minutes, 19 more than in the release run, since the
CI run of the same commit ran beside it on the machine for its first 38
minutes.

DRC over further window draws
-----------------------------

The sign-off's DRC cuts the slice into 240 windows (20 by 12, 9.82 by
9.47 um) and runs the deck on 48 of them, drawn with a preference for
windows that hold more signal wires.
To check more of the layout, the DRC alone was run with seeds 1 to 23
(``signoff run signoff/tbm_slice.toml --only drc --seed N -j 4``, each in
its own folder) on the build of run ``release_1_0``, and
``scripts/drc_windows.py`` read back which windows each draw had cut.
``make drc-draws-slice`` now runs the same commands.
Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 434 s      (fastest of the 23)
   PASS  drc          3 of 3 items passed, 576 s      (slowest)
   signoff_drc_seed3: 48 windows, 18 not drawn before
   signoff_drc_seed17: 48 windows, 2 not drawn before
   228 of 240 windows drawn; not drawn: (2,6) (12,0) (15,1) (15,2) (19,4) (19,5)
   (19,6) (19,7) (19,8) (19,9) (19,10) (19,11)

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows checked
   * - seed 0 (the sign-off run)
     - 48 of 240
   * - seeds 0 to 3
     - 136
   * - seeds 0 to 9
     - 200
   * - seeds 0 to 23
     - 228

The twelve windows never drawn lie over memory macros, which are black
boxes drawn only as their pins: column 19 over the two record buffer
macros at the east edge, and the other four over part of an id table, a
request store and a signature store.
They hold few signal wires, so the draw reaches them rarely.
The top's DRC has had only its own draw, 516 of 2,580 windows, since a
draw there takes about 1 h 45 min.

Release bars run
----------------

``make -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` on a
clean clone of commit ab91c06, whose build files are those of a153892 (run
``release_1_0_bars``), rebuilt both levels to GDS and ran the sign-off
command with the release bars, under which no item may stay open and the
figures are compared with ``runs/signoff.csv``.
Every figure of the slice came out as in run ``release_1_0``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 470 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  sdc          21 of 21 items passed, 3281 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tbm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record``, which a recording run does not judge, passes here as the
twenty-ninth check.

Release 1.1 run
---------------

``make -j2 -k signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean clone of commit f41443e (run ``release_1_1``) rebuilt the slice with
the repaired RTL and the widened credit and scan budgets, and its sign-off
passed every check, the constraint audit taking most of the 71 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 537 s
   PASS  power        4 of 4 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  sdc          21 of 21 items passed, 4270 s
   SIGNOFF PASS tbm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
   * - setup at SS
     - +18.3 ps
     - +8.3 ps (``frame_data[403]`` into the decoder)
   * - hold at FF
     - +9.6 ps
     - +9.8 ps
   * - power at TT
     - 102.0 mW
     - 102.9 mW
   * - IR, VDD and VSS
     - 0.657% and 0.638%
     - 0.657% and 0.638%
   * - die
     - 22,325 um2
     - 22,368 um2 (196.78 x 113.67 um)
   * - lines and branches covered
     - 98.7% and 97.6%
     - 99.5% and 98.3%
   * - mutants killed, all and control
     - 100% and 90%
     - 100% and 90%

The DRC ran on the sign-off's own draw of 48 of the 240 windows; the
further draws of release 1.0 were not repeated on this layout.

Release 1.3 run
---------------

A clean clone of commit b12832f (run ``release_1_3``) rebuilt the slice from
synthesis to GDS at eight threads, with the engine's mend for AWs whose
word pops and the ECO rounds that hold every clocked cell.
Its sign-off (``signoff run signoff/tbm_slice.toml -j 6 --record``, the
command that ``make signoff-slice`` runs, started by hand so that the top's
flow could run beside it) passed every check in 92 minutes, the constraint
audit again the longest:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 817 s
   PASS  slack        42 of 42 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  mutants      2 of 2 items passed, 2047 s
   PASS  clocks       16 of 16 items passed, 5503 s
   PASS  sdc          21 of 21 items passed, 5504 s
   SIGNOFF PASS tbm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stands outside the project's parent folder, so ``lock`` found no
locked limits to compare with; ``signoff/*.limits.toml`` of that commit are
identical to the locked ones, which the ``lock`` check of CI compares.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1
     - release_1_2
     - release_1_3
   * - setup at SS
     - +8.3 ps
     - +13.7 ps
     - +12.6 ps (engine 0's ID table into its W-done entries)
   * - hold at FF
     - +9.8 ps
     - +2.6 ps
     - +2.3 ps (``frame_data[380]`` into the decoder, against the frame
       input's early budget)
   * - worst clock slew at TT (at most 60 ps)
     - pass
     - 75.7 ps, a miss
     - 54.0 ps
   * - power at TT
     - 102.9 mW
     - 102.2 mW
     - 102.2 mW
   * - IR, VDD and VSS
     - 0.657% and 0.638%
     - not run and 0.638%
     - 0.683% and 0.638%
   * - die
     - 196.78 x 113.67 um
     - 196.61 x 113.40 um
     - 196.61 x 113.40 um
   * - lines and branches covered
     - 99.5% and 98.3%
     - 99.45% and 98.35%
     - 99.45% and 98.35%
   * - mutants killed, all and control
     - 100% and 90%
     - 100% and 90%
     - 100% and 90%

The DRC ran on the sign-off's own draw of 48 of the 240 windows, and the
further draws were not repeated on this layout.

Release 1.4 run
---------------

A clean clone of commit 5b55a68 (run ``release_1_4``), whose design and
flow are those of commit b3630f3, rebuilt the slice from synthesis to GDS
at eight threads.
The slice's inputs are those of release_1_3, and it came out the same:
72,938 routed cells, flow setup +1.7 ps at SS and hold +10.0 ps at FF.
Its sign-off (``signoff run signoff/tbm_slice.toml -j 6 --record``, the
command of ``make signoff-slice``, started by hand beside the top's flow)
passed in 98 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1105 s
   PASS  slack        42 of 42 items passed, 1113 s
   PASS  power        4 of 4 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 2297 s
   PASS  clocks       16 of 16 items passed, 5834 s
   SIGNOFF PASS tbm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals release_1_3's: setup +12.6 ps at SS (engine 0's ID
table into its W-done entries), hold +2.3 ps at FF (``frame_data[380]``),
worst slew 286.8 ps at SS, clock slew 54.0 ps at TT, 102.2 mW at TT, IR
0.683% on VDD and 0.638% on VSS, lines and branches 99.45% and 98.35%,
mutants 100% and 90% (survivors 92 and 108).
As before, ``lock`` found no locked limits outside the clone, and the DRC
ran on the sign-off's draw of 48 of the 240 windows.
