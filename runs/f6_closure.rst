Run f6: the clock gates drive their registers, placement timed in functional mode
=================================================================================

Flow of commit 6d04121 on the RTL of 026988a (synthesis of 8aa0ffc: 116,569 cells), every
stage rebuilt from the floorplan in build/pnr6 with 8 threads up to global route. The
experiments q to q4 ran the tree stage alone on f5's placement (3 or 4 threads), each in a
folder of its own.

Why f5's detailed route did not converge
----------------------------------------

f5's global route had used M2 and M3 no more than f2's (34.8% and 29.4%, against 35.6% and
31.0%), yet its first detailed-route pass left ten times f2's markers. The difference lay in
the cells. A count of standard-cell area in bins of 2.16 x 2.16 um (own script, not
committed, on f5's databases) gave::

    bins at 90% or more    after placement 10    after the tree 430    after repair 542

and in those full bins lay 44% of the gate copies' area and 34% of the tree buffers', against
3% of the logic's. The tree builder had put three to five buffers below 998 of the 1,706 gate
copies (CTS-0018 "Created 3 clock buffers" 980 times, 5 buffers 18 times): 3,030 of its 3,906
buffers, 1,210 um2 of BUFx12 in all, each beside its gate and each pin reached on M1 to M3 by a
clock net that may use M4 and up only.

Placement timed with scan_en free
---------------------------------

The committed functional constraints give scan_en an input budget on the core clock (so that
no scan input is unconstrained), and the flow frees scan_en after reading them, so that its net
is buffered and the shift paths get hold repair. Global placement, which is timing driven, so
timed scan_en's single unbuffered net into every scan enable as the worst path. The first
placement of f6 read::

    TIMING after global placement at SS: WNS -278.7 ps, TNS -847463.5 ps, 14895 setup endpoints failing

f4's and f5's placements had read an earlier state of the constraints without that budget
(-84.0 ps, TNS -34.5 ns). scan_en is timed in neither mode of sign-off (held low in func, high
in shift), so global placement now holds it low, as repair already did. The placement was made
again::

    TIMING after global placement at SS: WNS -33.1 ps, TNS -1581.7 ps, 159 setup endpoints failing
    TIMING after detailed placement at SS: WNS 22.1 ps, TNS 0.0 ps     (read with scan_en low)

Clock gates without a tree below them (runs q to q4)
----------------------------------------------------

Each ran the tree stage on f5's detailed placement. "Pins over 60 ps" counts register and SRAM
clock pins whose slew at SS exceeds 60 ps (placement estimates, M5 clock wires).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from f5
     - Clock buffers
     - Skew at SS (without 1% tails)
     - Pins over 60 ps
   * - f5
     - \-
     - 3,906
     - 71.4 ps (26.1)
     - 3
   * - q
     - every gate ICGx5; tree on the roots only (-clk_nets clk cfg_clk); clusters of 32 within 40 um
     - 884
     - 202.7 ps (27.4)
     - 10,086 on 348 nets
   * - q2
     - q with clusters of 16 within 30 um
     - 1,125
     - 192.2 ps (32.2)
     - 22 on 3 nets
   * - q3
     - q2 with the macro tree's leaf clusters at 8 sinks within 30 um
     - 771
     - 50.0 ps (22.4)
     - 20 on 3 nets, worst 69.3 ps
   * - q4
     - q3 without the leaf delay stages
     - 771
     - 182.1 ps (102.9)
     - not read

In q, an ICGx5 with 32 registers drove 17.7 to 22.9 fF at 61 to 80 ps of slew. In q and q2 the
tree builder hung the state SRAMs' clock pins at the north edge and two gates 45 to 90 um south
of them on one BUFx8 leaf (99.9 fF, 348 ps of slew at its gate), which put the tail of q at
719 ps. q4 shows that the builder's own balance between gated branches is still coarse (103 ps
without the tails), so the leaf delay stages stay. After repair, q3 read setup +16.0 ps, hold
+15.5 ps at SS and +11.2 ps at FF, with 2,807 hold buffers (f5: 4,233).

Buffer and gate area after the tree: f5 2,864 um2 of BUF and 448 of ICG, q3 1,597 and 776.
Bins of 2.16 um at 90% or more after the tree: f5 430, q3 201.

f6: tree, repair and global route
---------------------------------

::

    CTS 2492 clock gate clones
    CTS 5775 delay stages toward a leaf arrival of 517.1 ps
    TIMING clock clk at SS: 20546 sinks, insertion 489.5 to 544.0 ps, median 505.6 ps, skew 54.5 ps (25.0 ps without the first and last 1%)
    RSZ-0032 Inserted 2865 hold buffers.                                       (after the tree)
    TIMING after repair at SS: setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 16.8 ps, TNS 0.0 ps
    TIMING after repair at FF: setup WNS 196.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps
    GRT   no overflow; M2 34.80%, M3 29.03%; 1,326,268 um of wire
    TIMING clock clk at SS: 20546 sinks, insertion 496.6 to 607.1 ps, median 519.5 ps, skew 110.5 ps (31.1 ps without the first and last 1%)
    TIMING after global route at SS: setup WNS -67.0 ps, TNS -14876.6 ps, hold WNS 7.6 ps, TNS 0.0 ps
    RSZ-0032 Inserted 703 hold buffers.                                        (at global route)
    TIMING after global route repair at SS: setup WNS 6.1 ps, TNS 0.0 ps, hold WNS 21.4 ps, TNS 0.0 ps
    TIMING after global route repair at FF: setup WNS 190.1 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps

The clock figures of the flow count the ten SRAM clock pins with the registers. A global route
of the same database made again in a scratch session and read at SS (registers only) put the
registers between 499.6 and 565.7 ps; the late end is app_bank[3]'s hold registers and the
write side's staging and lane registers. The 607.1 ps end of the flow's figure was not traced
to its pin.

Bins of 2.16 um at 90% or more after repair: 269 (f5: 542).

f6: detailed route
------------------

12 threads, 1 h 01 min 39 s in the router (4,150 s for the stage), peak 40.5 GB::

    pass 0   23,605 markers at its end (37,680 counted at the start of pass 1; f5: 50,665)   20 min 31 s
    pass 1   3,048                                                                           23 min 33 s
    then     11, 0, 0
    Total wire length = 1082947 um.   Total number of vias = 1449212.

The first pass still left M2 with most of its markers (eolKeepOut 12,468, recheck 8,028,
against 12,969 and 7,913 in f5), so the gate and tree cells explain its run time (65 min in
f5) but not its M2 count against f2 (4,823 in all); that difference was not traced.

f6: ECO stage
-------------

Extracted with the kit's rules, read at both corners, functional mode (scan_en low)::

    TIMING after detailed route at SS: setup WNS -25.8 ps, TNS -1053.9 ps, hold WNS 0.2 ps, TNS 0.0 ps
    TIMING after detailed route at FF: setup WNS 201.0 ps, TNS 0.0 ps, hold WNS -6.4 ps, TNS -41.4 ps   (scan_en free)
    ECO before: setup WNS -25.8 ps, hold WNS -1.5 ps (functional mode, SS and FF)

f2 read -132.7 ps and -15.0 ps here. 137 endpoints missed setup at SS (worst the write-side
capture registers behind u_ldpc_decoder.r1[17]'s fan-out, and position[25].finished_min2); the
FF hold misses with scan_en free lie on scan-enable pins, which neither sign-off mode times,
and the functional one is app_bank[1]'s wd_in[216] (-1.5 ps).

The stage's repair branch, never run on a routed database before, stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ldpc_decoder.source_state\[1\]$_DFFE_PP_/QN' ...

It also sized on placement estimates, which do not show the extracted misses. It was replaced
by threshold swaps within one footprint (e2074ae), chosen on the extracted parasitics. Two
tries crashed in OpenSTA (an assertion in Path::prevArc) because a slack query between
find_timing_paths and the use of its paths updated the timing; each round now copies its paths'
pins first. The third::

    ECO setup round 0: 700 cells faster, setup WNS 4.1 ps
    ECO hold round 0: 8 cells slower, hold WNS 2.5 ps, setup WNS 4.1 ps
    ECO 708 cells swapped on the routed database
    TIMING after the ECO at SS: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps

The sought margin of 5 ps was not reached: the second setup round found no cell left with a
faster flavour on the paths under it.

f6: own checks and sign-off s05 (not finished)
----------------------------------------------

Own checks on 6_final (4 threads): scan_shift pass (8 chains of 2,577 or 2,578 flops),
reset_x pass, vt_share pass (SLVT 5.80% of 129,073 cells), outline pass, utilization fail
(55.41%: 18,871.2 um2 of cells; limit 55%). The skew and idle power checks ran too, but
their figures (74.3 ps; 37.6%) are void: both scripts extracted the parasitics without
reading them back as a SPEF, so the timer saw pin loads only and put the insertion about
130 ps short. Both now read the SPEF (41ce65e).

The full sign-off (``signoff run signoff/ldpc_engine.toml -j 12 --record``) was stopped with
the machine while it ran its exceptions check, so it gave no verdict. The checks that had
ended:

- pass: lock, size, structure, design, bench (15 of 15), coverage, equiv, gatesim (22 of
  22), mutants (the three survivors listed in the README), drc (191 of 952 windows; 70,848
  markers in 17 rules that the check does not judge), placement, grid, macros, crossings,
  parasitics, corners, power. N/A: frozen, rebuilt, antenna.
- lvs and rtl: every item passed; each check failed only on its pending row, which no longer
  applies, so both rows are removed.
- electrical: slew over 0.32 ns on 25 pins at SS, 33 at TT and 102 at FF, in both modes; the
  worst was u_ldpc_decoder.u_fifo.entry[7].octet[3].u_gate.u_icg_clone_20/SE at 0.352 ns,
  on the scan_en net into the gate copies.
- slack: every functional item passed. Shift-mode hold failed: -211 ps at SS on 373
  endpoints, -176 ps at TT, -156 ps at FF, every one a path from a port clock register into
  a core clock register's D input (for example u_cfg_port.request_wdata[11] to
  u_register_file.cycle_time1[11]/D). The port clock's tree reaches its registers about
  130 ps after the pin, the core clock's about 460 ps, and in shift both come from one test
  clock. In shift a scan flop loads its scan input, so a D input captures nothing; the shift
  constraints now drop hold from the port clock into core D inputs only (41ce65e).
