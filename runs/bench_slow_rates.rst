Bench at the one- and two-group clk rates
=========================================

Until this record every bench run set ``clk`` to 941 ps, although the power controller runs
the engine at 3,764 ps for one group and 1,882 ps for two. Two runs now take descriptors,
core_reset, cfg_reset, registers, ticks and rate_change in turn at those rates, and the first
also short_stream.
A core reset and the bench's default settings come between the tests of a run. The bench
stays at twelve runs, the most that sign-off accepts, because the second run also carries
realign with seed 3, which had a run of its own.

The new tests are:

- ticks: ``tmr_tick`` every 7,528 ps (two periods of the slowest setting) while a descriptor
  is pending, with CYCLE_TIME from the run's period and SWITCH at 1. The pending descriptor's
  T is placed one tick below and at the G = 1 fit boundary, and its block must end within
  its deadline in ticks.
- rate_change: the same with ``clk`` set from ``pwr_target`` (4 x 941 ps / G, the run's rate
  when idle), CYCLE_TIME 128, 64, 43 and 32, and SWITCH with the start-up at the idle rate.
- short_stream: a transport block one code block short, another tag's beats, the same tag
  again, a core reset in mid-load followed by the same tag, and a code block cut short.

Results
-------

The bench of this record's commit was built on the frozen RTL (a77d61e) and on the repaired
RTL (ea0c409, merged from main). Times are wall seconds of one run each with the makefile's
build, on a machine shared with a layout run, and varied by about a third between repeats.
Sign-off's own build ran the two slow-rate runs in 7.5 and 6.4 s of processor time after the
merge, when the second still held short_stream.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Frozen RTL
     - Repaired RTL
   * - workload, groups, small, descriptors, core_reset, cfg_reset, realign, registers,
       small seed 2 (941 ps)
     - 9 of 9 pass
     - 9 of 9 pass
   * - slack (941 ps)
     - pass, 5.0 s
     - fail, 1.6 s
   * - the 3,764 ps run
     - pass, 17.8 s
     - pass, 15.1 s
   * - the 1,882 ps run (with realign, seed 3)
     - pass, 14.2 s
     - pass, 13.8 s

``signoff run signoff/ldpc_engine.toml --only design,bench`` gave design 14 of 14 and bench
16 of 16 (30.9 s of simulation) at commit 226e161 on the frozen RTL, before rate_change and
the core-reset part of short_stream were added. After the merge it gave design 14 of 14 and
bench 15 of 16 (35.5 s), with these lines::

    clock/clk pass period_ns is 0.941; the runs applied 0.941, 1.882, 3.764 ns
    fail run/test=slack: BENCH FAIL: 16 failed checks in test slack, after: CHECK FAIL at
      63431.164 ns, cycle 67408: load of transport block 0 starts with pwr_groups 0011, G is 1

The slack failure comes from the repair: a tick in the cycle that takes a descriptor is now
counted, so T is one tick lower at slack's fit boundaries and G rises. The slack test still
expects the tick to be dropped. The ticks tests move a tick due in that cycle to the next one,
so they give the same T on both RTLs::

    TICKS pass 1: clk 3.764 ns, tick 7.528 ns, CYCLE_TIME 128 128 128 128, SWITCH 1,
      deadline 4922, 2122 ticks while pending, T 2800, G = 1 fits from 2801
    TICKS pass 2: clk 1.882 ns idle and following pwr_target, tick 7.528 ns,
      CYCLE_TIME 128 64 43 32, SWITCH 134, deadline 5056, 2122 ticks while pending, T 2934,
      G = 1 fits from 2934

Checks seen failing
-------------------

Each new check was run once on a bench copy with a fault, built outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure
   * - one tick not driven while pending (3,764 and 1,882 ps)
     - ``LAST_BUDGET 00000104 for transport block 3, expected I 4 G 2``
   * - CYCLE_TIME from a tick twice as long as the one sent
     - ``transport block 1 ends 3771 ticks after its strobe, its deadline is 3511 ticks``
   * - repeated tag expected as code block 0
     - ``status code-block index 1, expected 0``
   * - after a core reset, code block 0's data expected
     - ``transport block 3 (tag 1) code block 0 beat 0: got 0 000f8a23, expected 0 0009c11b``
   * - controller model that never changes ``clk``
     - ``clk period 3.764 ns during the load at G 2``

The first version of the waiting check in short_stream also failed on the correct RTL,
because ``sb_ready`` is low for a few cycles between a status beat and the next load. It now
waits up to 16 cycles for ``sb_ready`` before the window starts.

Not checked
-----------

- SWITCH without its idle start-up term did not make a block late, because the boundary
  blocks run at one and two groups, whose rates are never faster than the idle rate. The
  term is not shown to be needed by any run.
- cfg_reset passes at both rates on both RTLs. It does not cut a write held by the slack
  calculation, which is where the register-port fault lies.
- No run uses an idle rate slower than 3,764 ps. Only the cut tests (in the registers run)
  use a ``clk`` period above ``cfg_clk``'s, 5,000 ps.

With the slack run's reference following the counted tick at the take, and the cut tests
joined to the registers run, commit 7c87c70 passes every run: ``make bench`` 12 of 12 with
the shift-table probe built in, and ``signoff run signoff/ldpc_engine.toml --only
design,bench`` design 14 of 14 and bench 16 of 16, the runs taking 52 s in all on a loaded
machine (sign-off notes that more than 40 s slows gatesim and mutants).
