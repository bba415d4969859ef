Floorplan, power grid and clock
===============================

The engine is one flat ASAP7 block whose soft-bit and hard-decision streams enter on the long
south edge, facing the HARQ buffer. The floorplan follows the data from those pins: the load
register sits in a band above them, the four APP banks form a 2 x 2 block in the south middle
around one channel that holds the read mux and the write fan-out, the shifters sit at the top
of that channel, the check-node lanes lie on both sides of the block, and the position state
and Q FIFO lie above it. The six 2048x39 macros form two trios along the north edge with
their pins toward the lanes. The register port, slot-timer and power-setting pins are on the
west edge below the west trio, beside the logic that serves them.

The flow scripts in ``flow/pnr`` place everything by query (macros by master name and a name
pattern, ports by prefix), so the coordinates below are computed, not typed in. The figures
in this note are those of the current synthesized netlist. The outline is recomputed from
each new netlist until RTL freeze, when it is fixed by setting ``PNR_DIE``.

Outline
-------

The target is a 1.2:1 die at 53% utilization, counting standard cells after scan insertion and
the macros over the core area. The floorplan script sums the netlist's cell area, adds the
area that the scan flops add over the plain flops they replace and eight lockup latches, and
adds the macros:

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Item
     - Area (um2)
   * - Standard cells in the netlist (116,471 cells)
     - 15,166.0
   * - Scan twins over plain flops (19,949 flops)
     - 1,454.3
   * - Lockup latches (8)
     - 1.7
   * - Four fakeram7_256x256 (33.25 x 84 um)
     - 11,172.0
   * - Six fakeram7_2048x39 (20.33 x 166.6 um)
     - 20,321.9
   * - Total
     - 48,115.9

The core must then hold 48,115.9 / 0.53 = 90,784.7 um2. With a core margin m = 2.16 um (eight
rows) on every side and a die width of 1.2 H, the die height H solves
(1.2 H - 2m)(H - 2m) = 90,784.7, which gives H = 279.01 um. We round H to two rows (0.54 um) and
the width to the site (0.054 um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Die
     - Core
   * - Width x height (um)
     - 335.016 x 279.180
     - 330.696 x 274.860
   * - Aspect ratio
     - 1.2000
     - 1.2032
   * - Area (um2)
     - 93,529.8
     - 90,895.1
   * - Utilization
     - \-
     - 52.94%

Macro placement
---------------

A state macro is 166.6 um tall and an APP bank column is 168 um, against a core height of
274.9 um, so no APP bank can share an x range with a state macro. The macros therefore form
three column blocks: the APP block in the middle and one trio at each end of the north edge.
Every macro pin is on M4 at the left edge of the master, so the orientation decides which way
the pins face. Only R0 and MY are used, because MX or R180 would move the M4 pins off their
tracks.

- APP block: two columns of two banks. The west column is mirrored (MY), the east column is R0,
  so all four pin edges face one central channel. Bank b is in column b mod 2 and row b div 2,
  which puts consecutive word addresses on alternate sides. The block is centred on the die
  and starts above a south band for the load register and the hard-decision buffer.
- West trio: C0 (MY) against the west core edge and C1 (R0) face a shared channel, and T (MY)
  sits back to back with C1 and faces the lanes and the layer sequencer. C0 and C1 hold state
  positions 0 to 12, which the west lane groups serve at four groups.
- East trio, mirrored: C4 (R0) against the east core edge and C3 (MY) face a shared channel,
  and C2 (R0) sits back to back with C3 and faces the lanes.
- Trios are flush with the north core edge, rounded down to 2.16 um.

The x coordinates lie on the site grid (0.054 um) and the y coordinates on 2.16 um, which keeps
the M4 pins on their 48 nm tracks and the macro edges on row boundaries.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 14 14 14

   * - Instance
     - Role
     - Orient
     - x (um)
     - y (um)
     - Derivation
   * - state_column[0].u_state_ram.u_macro
     - C0
     - MY
     - 2.160
     - 110.160
     - core edge
   * - state_column[1].u_state_ram.u_macro
     - C1
     - R0
     - 33.318
     - 110.160
     - C0 + 20.33 + 10.8
   * - u_table_ram.u_macro
     - T
     - MY
     - 53.730
     - 110.160
     - C1 + 20.33
   * - state_column[2].u_state_ram.u_macro
     - C2
     - R0
     - 260.928
     - 110.160
     - C3 - 20.33
   * - state_column[3].u_state_ram.u_macro
     - C3
     - MY
     - 281.340
     - 110.160
     - C4 - 10.8 - 20.33
   * - state_column[4].u_state_ram.u_macro
     - C4
     - R0
     - 312.498
     - 110.160
     - core edge - 20.33
   * - app_bank[0].u_app_ram.u_macro
     - bank 0
     - MY
     - 119.124
     - 15.120
     - centred, south band
   * - app_bank[1].u_app_ram.u_macro
     - bank 1
     - R0
     - 182.628
     - 15.120
     - bank 0 + 33.25 + 30.24
   * - app_bank[2].u_app_ram.u_macro
     - bank 2
     - MY
     - 119.124
     - 99.360
     - bank 0 + 84
   * - app_bank[3].u_app_ram.u_macro
     - bank 3
     - R0
     - 182.628
     - 99.360
     - bank 1 + 84

Channels and keep-outs
----------------------

Every macro has a 2.16 um halo. The tap-cell step cuts the rows inside it, so no cell is placed
there, and the floorplan check holds every macro to it.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Channel
     - Width (um)
     - Contents
   * - Between the APP columns
     - 30.25
     - Read mux (four banks to one word), capture register, write fan-out of the 256-bit
       word to the four banks, and about five hold buffers on each of the 267 inputs of a
       bank. About 800 vertical wires pass through it on M3, M5 and M7.
   * - Shared channel of a trio
     - 10.83
     - Two state macros' pins (184 signals) and their hold buffers.
   * - Lanes, west and east of the APP block
     - 45.1
     - Lane groups 0 and 1 (west) and 2 and 3 (east) over the full core height.
   * - Above the APP block
     - 93.9
     - Position state, Q FIFO and the shifters.
   * - South band
     - 12.96
     - Load register and hard-decision buffer above the stream pins.
   * - Below the west trio
     - 108.0
     - Register port, slack calculator and gating sequencer.

Pins
----

All signal pins are on M4 (west edge) or M5 (north and south edges), below the M7 limit.

- South edge: the 298 ``sb_`` and ``hd_`` pins in the HARQ buffer's pin order, west to east,
  at 0.336 um (seven M5 tracks), a 100 um group centred on the die above the APP block's
  channel. The HARQ buffer is built from 32 position slices, so each slice's eight soft bits
  ``sb_data[8m+7:8m]`` and its hard decision ``hd_data[m]`` sit together. The stream controls
  (``sb_valid``, ``sb_first``, ``sb_tag``, ``sb_ready``, ``hd_valid``, ``hd_last``,
  ``hd_ready``) sit between slices 15 and 16, where they are closest to their fan-out. The make
  target ``$(PNR)/pin_order.txt`` writes the order, one port bit a line, from
  ``flow/pnr/pin_order.tcl``. That file is the pin-order file handed to the modem top.
- West edge, from south to north below the west trio: ``pwr_``, ``tmr_``, then ``cfg_clk``,
  ``cfg_rst_n`` and the other ``cfg_`` pins, 130 pins at an even pitch on M4 tracks.
- North edge: ``clk`` at the middle, ``rst_n`` and ``scan_en`` 0.96 um either side of it, and
  one ``scan_in``/``scan_out`` pair above each eighth of the die width.

Power grid
----------

M8 and M9 carry the modem grid, so the block's straps on them repeat the modem grid's pitch and
position and are the block's supply pins. The modem grid has straps of each net every 21.6 um,
with VDD straps centred at 5.4 um + k x 21.6 um and VSS straps at 16.2 um + k x 21.6 um from the
block origin in both directions. The block is placed at a multiple of 21.6 um in the modem.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on every row boundary
   * - M5
     - 0.12
     - 10.8
     - Vertical, also across the macros, where they drop onto the macros' M4 supply stripes
   * - M6
     - 0.288
     - 10.8
     - Horizontal
   * - M7
     - 0.544
     - 21.6
     - Vertical, under the M9 straps, joined to M6 by vias at a cut pitch of 0.078 um
   * - M8
     - 1.6
     - 21.6
     - Horizontal, block supply pins
   * - M9
     - 1.6
     - 21.6
     - Vertical, block supply pins, joined to M8 by vias at a cut pitch of 0.114 um

The modem feeds each net from its bumps at every second crossing of its own M8 and M9 straps,
that is every 43.2 um in x and y. Static IR drop is analysed with these points as sources: 56
for VDD, starting at (5.4, 5.4) um, and 56 for VSS, starting at (16.2, 16.2) um. The 2_pdn
stage writes them as ``build/pnr/power_sources.toml`` for the sign-off configuration. The drop
budget of 3% a rail assumes 8 mW per 256x256 macro and 5 mW per 2048x39 macro, which rest on
the macros' typical-only model, so the drop figures are estimates.

Clock
-----

``clk`` enters at the middle of the north edge, above the position state and the Q FIFO, which
hold most of the registers. The engine gate and a BUFx12 for the free branch are placed at the
pin, and a tree is built below each. The two trees are balanced at the root: the earlier one
gets BUFx2 stages ahead of its trunk until the mean arrivals of their registers agree within
one stage. The clock gates and the SRAM clock pins go on the tree
builder's separate tree for sinks with an insertion delay, whose branches the builder pads to
the register tree. The
skew target is 80 ps.

Left to itself the tree builder put the 118 clock gates on an early branch and their registers
up to 250 ps after the ungated ones. The tree stage therefore splits the sinks of each large
gate into clusters, clones the gate once per cluster next to it, and adds delay stages so that
every leaf aims at one arrival. On the first netlist this took the spread of the leaf arrivals
at SS from 179 ps to 62 ps (run p1). ``cfg_clk`` enters on the west edge next to the register port, and its
83 registers get a small tree of their own.

Scan
----

The flops are replaced by their scan twins (SDFH, whose only output is QN, so every chain
inverts) before global placement, and every clock gate's test enable is tied to ``scan_en``.
After global placement the flops are cut by x into eight strips of equal count, one a chain.
Each chain runs south through the western half of its strip and back north through the eastern
half, so it starts and ends at its pins on the north edge. The port clock's flops come first
and the core clock's after them, with a DLLx1 lockup latch on the launching clock where a
chain changes domain, so every chain ends on a core clock flop. Only chain 0 holds port clock
flops, and its scan input is timed on the port clock. No chain ends on a synchronizer's first
stage, and every scan output leaves through a buffer of its own.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. It holds
the layout and the flow settings to the targets: utilization within two points of 53%, the
1.2:1 aspect ratio, every macro inside the core, on track, R0 or MY and fixed, the APP block and
trio orientations above, the halos free of rows and cells, every port on its edge with the
south pins in the pin-order file's order, eight balanced chains once they are stitched, full
scan, and no signal layer above M7. ``make check-floorplan-fails`` corrupts a copy of the
database (one APP bank turned to R0 and ``sb_data[0]`` moved to the east edge) and passes only
if the check rejects it.
