# Falkenberg-LDPC engine

`ldpc_engine` is the NR PDSCH layered LDPC decoder engine of a handset modem. It decodes code
blocks of 5G NR base graphs 1 and 2 at all 51 lifting sizes with layered offset min-sum, using
32 check-node lanes in four clock-gated groups of eight. A slack calculation picks the fewest
lane groups and the largest iteration budget that still meet the transport block's HARQ-ACK
deadline, and a gating sequencer reports the setting to the power controller. It is one flat
ASAP7 block at 1.0625 GHz (941 ps) with four 256x256 SRAMs for the code block's LLRs and six
2048x39 SRAMs for the shift table and the check-node state.

![layout](runs/layout.png)

The picture is the final database of run r16, release 1.1 (cells in blue, SRAMs in yellow, pins in red), drawn by `make layout-image LAYOUT_STAGE=6_final`.

## Releases

| Release | RTL | Flow | Layout | Sign-off | State |
|---|---|---|---|---|---|
| 1.0 | ca993f0 | cbccf56 | run f11 | s16 (`make signoff`) and s17 (`--release`): SIGNOFF PASS; own utilization check 55.46% against 55% | delivered; rebuilds from c41e278 |
| 1.1 | ea0c409, 62a1968 on ca993f0 | 716c93c to detailed route, 8fc7c0c from the ECO stage | run r16 | s24 (`make signoff`) and s25 (`--release`): SIGNOFF PASS; own utilization check 55.61% against 55% | delivered; rebuilds from e7ed4ae |

## Targets and results, release 1.1

Figures are measured on run r16 (`make signoff THREADS=8` in a clean clone with an empty build:
commit 716c93c through detailed routing, 8fc7c0c from the ECO stage, whose inputs before the
ECO are the same at both), each with the run named; `runs/runs.rst` has the runs and
`runs/r16_release_1_1.rst` their record. r16 is **signed off by `signoff`**: s24 (`make
signoff`, --record) printed `SIGNOFF PASS ldpc_engine: 27 passed`. The release run s25
(`signoff run signoff/ldpc_engine.toml --release` on the same build) printed
`SIGNOFF PASS ldpc_engine: 28 passed`. The project's own checks, run on the same final database,
pass but utilization, 55.61% against 53% within 2 points, which makes `make signoff` end with
`SIGN-OFF FAILED: own-checks`; that miss stands in `signoff/pending` with its cause.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Iteration cycles, BG1 Z = 384, four groups | at most 4,750 | 4,362 (bench workload) | s24 on r16 | met |
| Bit-exact to the model at every group setting | all runs | bench 16 of 16 in sign-off (twelve runs at 941, 1,882 and 3,764 ps); regression of 102 cases (408 code blocks, both graphs, all 51 sizes, G = 1 to 4) with 0 failures | s24; g02 (`make regress`, 716c93c) | met |
| Mutants | 26 of 30, 14 of 20 | mutants 2 of 2 (28 of 30, 19 of 20), the three survivors below; coverage 3 of 3 (lines 97.9%, branches 95.9%) | s24 | met |
| Setup at SS, 941 ps, after the tree | WNS at least 0 | +12.8 ps, TNS 0, after repair (hold +20.3 ps SS, +11.6 ps FF) | r16, 716c93c | met before routing |
| Setup at SS after global route | WNS at least 0 | +9.1 ps, TNS 0, after incremental repair (-100.6 ps before it); no overflow | r16, 716c93c | met before detailed routing |
| Hold at SS and FF after global route | at least 0 | +20.4 ps SS, +12.7 ps FF | r16, 716c93c | met before detailed routing |
| Setup and hold after detailed route, extracted | at least 0 | sign-off: slack 36 of 36, setup +5.9 ps SS, +145.8 ps TT, +213.4 ps FF; hold +30.0 ps SS, +16.7 ps TT, +5.0 ps FF, both modes; flow's extraction: setup SS -67.0 ps before the ECO stage, +5.9 ps after its 920 threshold swaps and 4 load splits | s24 on r16, 8fc7c0c | met |
| Core clock skew | at most 80 ps | 57.7 ps over 21,026 registers, insertion 517.6 to 575.3 ps, SS, extracted (own check), 52.1 ps at FF; the clocks check reads 54.7 ps | r16, 8fc7c0c | met |
| Cells | 116,000 planned (the frozen RTL), at most 1.5 times that in synthesis | 119,051 synthesised (every RTL register a flop of its own); 128,175 in the final database | s24 on r16 | met |
| Utilization and outline | 53%, 1.2:1 | 53.45% at the floorplan; 55.61% in the final database (own check, limit 2 points: 19,053.2 um2 of cells, of which 924.1 um2 clock gates with their clones, 214.8 um2 leaf delay stages, 282.1 um2 hold buffers); 335.016 x 279.180 um (1.2000:1) | r16, 8fc7c0c | utilization open, outline met |
| Die area, fixed at RTL freeze | 93,500 to 93,560 um2 | 93,529.8 um2 (335.016 x 279.180 um) | s24 on r16 | met |
| SLVT share | at most 32% of cells | 5.62% of 128,175 cells in the final database (own check) | r16, 8fc7c0c | met |
| Idle standard-cell power | at most 15% of full load at four groups | 1.8% (1.179 of 64.452 mW, TT, extracted, own check) with the engine clock gate | r16, 8fc7c0c | met |
| Routing, DRC, LVS, antenna | clean | routing 5 of 5 (router 0 violations, 0 markers after the ECO's reroute); drc 3 of 3; lvs 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck); antenna N/A (the kit has no antenna rules) | s24 on r16 | met |
| Slew at every corner, both modes | at most 0.32 ns | electrical 13 of 13 | s24 on r16 | met |
| Clock pin slew | at most 60 ps | clocks 16 of 16, clock slew 51.8 ps | s24 on r16 | met |
| Crossings bounded | every crossing path | crossings 8 of 8, constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3 | s24 on r16 | met |
| Final netlist against the RTL | every register | rtl 6 of 6 by proof (436 kept flops that duplicate other bits, such as the lanes' saturation flags, have no partner in the check's reading of the RTL and are listed as not proved); gatesim 24 of 24, equiv 6 of 6, structure 7 of 7 | s24 on r16 | met |
| Static IR drop, power grid, power | limits of the specification | ir 2 of 2 (worst static drop 2.07%, 14.5 mV), grid 7 of 7, power 4 of 4 (131.2 mW, of which 84.6 mW the specification's SRAM power); SRAM power is the specification's assumption, so power and drop are estimates | s24 on r16 | met |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, pins | all written by `make views` from r16's final database; check-lef 10 of 10; compare-liberty 124 figures: setup, hold and insertion within 0.1 ps, late outputs -17.9 to +13.5 ps at SS (cause traced: the model swaps the block's own output wire load for the table's), early outputs up to 154.3 ps below the single arc | r16, 8fc7c0c | built; differences recorded with cause in doc/integration.rst |
| Scan, eight balanced chains | shift through every chain | 8 chains of 2,638 to 2,639 flops shift a pattern through the final netlist, 1 lockup latch (own check) | r16, 8fc7c0c | met |
| Four-state reset check | no unknown control output | pass (own check) | r16, 8fc7c0c | met |

The three mutants that survive in s24 (and in every run since s02) change nothing that the
ports show:
- `write_side` line 407: `verdict_wait` with the value after `verdict_due` stuck at 0. The
  first row of the next iteration is then not held back until the verdict, so after a passing
  iteration the few entries chosen before the verdict still reach the APP banks. Only a changed
  sign would show at the ports. In 556 model-decoded code blocks that stopped early (BG1 and
  BG2, Z = 64 to 384, near the waterfall) no update of the first layer after the passing
  iteration changed a sign, and the 102-case regression passes with the mutant. The decode
  otherwise ends a few cycles later, which LAST_CYCLES counts but the specification does not fix.
- `slack_calculator` line 235: the FIFO reset stuck at 0 in `datapath_enable`. The datapath
  registers then keep their values through a core reset while the calculator is idle, but
  every calculation loads them before it reads them (four in the cycle of its start, which the
  enable includes, and the iteration count at its first need step), and the results are held
  outside the gate in registers that do reset.
- `table_prep` line 79: `start` inverted as the condition of the `field` load. `field` then
  follows the set index of the current descriptor in every cycle but the start. That index is
  loaded in the cycle before the start and held while busy, and `field` is first used two
  cycles after the start, with the first table word, so it is right whenever it is used.

## Release 1.1

Release 1.1 carries the repaired RTL (commits ea0c409 and 62a1968 on ca993f0) and the flow of
commit 8fc7c0c. It is the hand-off of run r16's final database: `make signoff` from a clean
checkout with an empty build gave SIGNOFF PASS (s24), the release run on the same build gave
SIGNOFF PASS (s25), and the views were written and checked from it. The one miss is the own
utilization check (55.61%, in `signoff/pending`).

The RTL of release 1.0 (ca993f0) has five faults that release 1.1 mends (commits ea0c409 and
62a1968). Each has a bench test that fails on ca993f0 and passes on the repaired RTL:

- A register-port reset dropped the request wherever the handshake stood, and the next access
  could take the cut access's late answer (at `clk` 1,882 ps and slower a read returned the
  previous read's word) or have its command words taken for the cut access (a TABLE_HI write
  written twice at 8 and 12 ns). The port now drains after every reset: it raises a second
  level, flush, once the request has fallen, and sends nothing new until the core reports
  that it sees neither the request nor an answer. Test: the `cuts` run, which also holds the
  first access after the reset to the bound in the interface description.
- A core reset cleared the answer of an access carried out just before it, so the access was
  carried out again after the reset, and a TABLE_HI request wrote the shift table in every
  reset cycle. The core now carries out nothing while its reset is high and keeps an answer
  through the reset while its request is up. Test: the `cuts` run (TABLE_HI, ALLOW and reads
  with `rst_n` falling 3 to 11 cycles into the access).
- The table preparation could write the shift table in the first cycle of a core reset. The
  table's enable is now gated by the reset. Test: the shift-table probe that `make bench`
  builds into the bench.
- `pwr_busy` was a decode of three state bits, which can glitch low. It now comes from a
  register. Test: `make check-pwr-outputs`, one of the own checks, on the synthesized netlist.
- A tick in the cycle that takes a descriptor was not counted in T. Test: the `slack` run,
  whose strobes carry one tick more where a tick lands at the take.

The bench has twelve runs. Most set `clk` to 941 ps, and two repeat the descriptor, core
reset, register-port reset, register, tick and rate-change tests with `clk` at the one- and
two-group rates (3,764 and 1,882 ps), the first also the short-stream test of design review
NF-5; in the rate-change test `clk` follows `pwr_target` as a power controller would set it.
No run stops `clk` while a descriptor is pending, which the integration notes forbid, and no
run uses an idle rate slower than 3,764 ps (`runs/bench_slow_rates.rst`). A review of the
repaired port found no functional fault and three errors in the documents, now corrected
(design review RP-1 to RP-3).

The flow of release 1.1 differs from release 1.0's in these ways:
- Synthesis keeps every register of the RTL as a flop of its own under its name (716c93c), so
  that sign-off's rtl check pairs each with the RTL's by name. With equal flops merged, the
  check's verdict on one netlist followed its random draw (`runs/r16_release_1_1.rst`). This
  adds 489 flops.
- The delay stages that balance the clock leaves are shared: the stages that every leaf below
  a tree cell needs go once ahead of that cell, and the tree builder places no dummy loads.
- The scan chains visit their leaves in the order of the tree, so that a shift hop mostly
  stays below one tree cell; the hops from the scan input ports get 40 ps of hold margin at
  global route.
- The tree stage moves a clock sink off a point that another sink holds, and stops if the
  tree builder leaves any clock pin without a net.
- The ECO stage mends a worst setup or hold miss of up to 80 ps (8fc7c0c; r16's route read
  -67.0 ps), reads slacks in ps, may slow a hold path's launching register, gives a scan
  input its own delay cell where a fast register's scan hop is short of hold, splits a setup
  endpoint that no swap mends off its net, and splits every net with a pin over Liberty's slew
  limit whatever the setup slack at its loads. Its route ends after ten iterations; a stage of
  its own (`5_eco_clean`) routes the nets that the router's markers name again on the written
  database, and a second pass of threshold swaps (`5_eco_swaps`) chooses on the extraction of
  the first pass's routed result.
- `make area` breaks the cell area down by class for each stage, the idle power check also
  gives the clock network's power, `make own-skew-ff` gives the clock arrivals at FF, and the
  own checks include `check-pwr-outputs`.

Release 1.1 rebuilds from commit e7ed4ae. In a clean clone of that commit with an empty
`build/`:

    git checkout e7ed4ae
    make signoff THREADS=8 PYTHON=<python with py3gpp>   # the flow takes about 3 h 50 min; detailed routing and the ECO's route need about 41 GB
    signoff run signoff/ldpc_engine.toml --release -j 4 --out build/signoff_release
    make views check-lef compare-liberty THREADS=4

r16 itself ran 716c93c through detailed routing and 8fc7c0c from the ECO stage on. Between
them and the release commit only the ECO stage's limit and a comment of the synthesis script
differ, so a run of the release commit from an empty build takes the same inputs to every
stage; earlier runs repeated figure for figure at the same thread
count (f7 after f6, f14 after f13), and r16 ran at 8.
No ECO script or metal patch of an earlier layout is kept: the ECO is a flow stage that
chooses its changes on each run.

## Release 1.0

Release 1.0 is the hand-off of run f11's final database (RTL ca993f0, flow commit cbccf56,
records from commit 5d043a0 on). Sign-off passes on it (s16 and the release run s17, both
SIGNOFF PASS); the project's own utilization check stays open at 55.46% (limit 55%), with its
cause and attempts in `signoff/pending` and the runs' records. Its RTL has the five faults
that release 1.1 mends (above). Its targets and measured figures are in
`runs/f11_closure.rst`.

Release 1.0 rebuilds from commit c41e278. A clean clone of that commit with an empty `build/`
repeated every figure of f11 with:

    git checkout c41e278
    make signoff THREADS=8        # the flow alone takes about 3 h 12 min; detailed routing needs about 41 GB
    make views check-lef compare-liberty THREADS=4

The views land in `build/views`; `doc/integration.rst` gives their figures and the limits of
the Liberty models.

## RTL freeze and outline

The RTL was frozen at commit 51a046d and then at commit ca993f0, which release 1.0 carries;
ea0c409 and 62a1968 change it for release 1.1, each for a failing test (above). ca993f0 and
99ac7c7 add the engine clock gate, which stops the clock of the calculation, preparation,
decode core and SRAMs while the engine is idle, because idle power was 34.1% of full load with
the whole tree running (`runs/f8_closure.rst`, design review EG-1 to EG-3); 026988a gave each
group of four state stream writers its own copy of the carry count, because that register's
fan-out was run f2's worst setup path (`runs/r09_setup_rtl.rst`). A later RTL change needs a
reason from a report, a review or a failing test.

The outline was fixed at the freeze from synthesis (run f2): 15,146.4 um2 of standard cells,
16,649.8 um2 with the scan flops, and 31,493.9 um2 of SRAMs. At 53% utilization and a 1.2:1
rectangle this gives a core of 330.696 x 274.860 um and a die of 335.016 x 279.180 um
(52.97%, 1.2000:1), which the flow holds fixed.

## Building

The flow needs the tools installed on this machine: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with the `py3gpp` package for the model, and the sign-off command
`signoff`, which judges every result. Only a run of `signoff` that prints SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make vectors` | runs the model and writes the bench vectors under `build/vectors` |
| `make bench` | builds and runs every bench run locally |
| `make regress` | decodes both graphs at all 51 lifting sizes and four group settings against the model |
| `make synth` | synthesis to `build/synth/ldpc_engine.synth.v` |
| `make place-global` | floorplan, power grid, scan flops and global placement |
| `make place`, `make cts`, `make route`, `make final` | the remaining stages, one database each under `build/pnr` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-pwr-outputs` | every `pwr_` pin of the synthesized netlist comes from one register, gated at most by the core reset; `make check-pwr-outputs-fail` shows it rejecting a planted decode |
| `make area` | cell area by class (registers, logic, clock gates, delay stages, tree buffers, hold, repair, port and ECO buffers) for each stage's database, against the utilization limit; `make area-fails` shows it refusing bad inputs |
| `make signoff` | rebuilds everything, writes the model's vectors (PYTHON must have py3gpp) and runs the full sign-off and the project's own checks |
| `make views` | the hand-off views under `build/views`: GDS, LEF abstract, Liberty at SS and FF (one session per corner), netlist, SPEF, SDC and pin order |

`build/` is a scratch folder and is never committed.

CI (`.ci/run`, which runs `make ci`: the bench, coverage and mutant checks of the sign-off,
the flow to global placement, the early constraint check on the placed database and the
floorplan check) passes with HOME empty; the last fresh clone it passed on was commit 716c93c
(every register kept), in 1,240 s at THREADS=4, with the same three mutant survivors as above.

## Documents

- `doc/spec.rst`: the specification, with arithmetic, schedule, memories, the freeze, clocks and
  the cycle model
- `doc/interface.rst`: ports, registers, streams, descriptors and resets
- `doc/floorplan.rst`: outline, macro and pin placement, power grid and clock plan
- `doc/design_review.rst`: the review of the plan and its outcome
- `doc/integration.rst`: notes for the modem top
- `runs/`: the table of runs and a record of each run that decided something
