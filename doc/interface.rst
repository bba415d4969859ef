Interface of ldpc_engine
========================

The engine has two clock domains. Every port except those of the register port is timed
against ``clk``. The register port (``cfg_``) is timed against ``cfg_clk``, which is
asynchronous to ``clk``. All buses are little-endian: bit 0 is the least significant.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - \-
     - Core clock, 941 ps at the top setting. The power controller may slow it per setting.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, synchronized inside by two flops. Its edges are given under
       Resets.
   * - ``cfg_clk``
     - in
     - \-
     - Register-port clock, 4 ns.
   * - ``cfg_rst_n``
     - in
     - async
     - Register-port reset, active low, synchronized to ``cfg_clk`` in the same way.
   * - ``sb_data[255:0]``
     - in
     - clk
     - One LLR word: position ``m`` in bits ``[8m+7:8m]``, 8-bit two's complement.
   * - ``sb_valid``
     - in
     - clk
     - Beat present.
   * - ``sb_first``
     - in
     - clk
     - The beat is the first word of a code block.
   * - ``sb_tag[3:0]``
     - in
     - clk
     - Transport-block tag of the beat.
   * - ``sb_ready``
     - out
     - clk
     - Engine takes the beat. A beat moves when ``sb_valid`` and ``sb_ready`` are both high.
   * - ``hd_data[31:0]``
     - out
     - clk
     - Hard decisions (bit ``m`` is position ``m``) or, with ``hd_last``, the status beat.
   * - ``hd_valid``
     - out
     - clk
     - Beat present.
   * - ``hd_last``
     - out
     - clk
     - The beat is the status beat that ends a code block.
   * - ``hd_ready``
     - in
     - clk
     - Receiver takes the beat.
   * - ``tmr_valid``
     - in
     - clk
     - One-cycle descriptor strobe.
   * - ``tmr_tag[3:0]``
     - in
     - clk
     - Transport-block tag; ``sb_tag`` of the block's beats must equal it.
   * - ``tmr_blocks[7:0]``
     - in
     - clk
     - Code-block count B, 1 to 255.
   * - ``tmr_graph``
     - in
     - clk
     - Base graph: 0 for BG1, 1 for BG2.
   * - ``tmr_lift[8:0]``
     - in
     - clk
     - Lifting size Z, one of the 51 sizes of TS 38.212 Table 5.3.2-1.
   * - ``tmr_deadline[19:0]``
     - in
     - clk
     - Ticks left to the HARQ-ACK deadline when the strobe is seen.
   * - ``tmr_tick``
     - in
     - clk
     - One-cycle strobe at each tick of the slot timer's fixed-rate time base. The tick period
       must be at least two periods of the slowest ``clk`` setting, so that no tick is lost.
   * - ``pwr_groups[3:0]``
     - out
     - clk
     - Lane groups whose clocks are on (bit ``g`` is group ``g``). With G groups, groups 0 to
       G-1 are used, stepped on from group 0 upward and off from the top down, at least
       GATE_STEP cycles apart.
   * - ``pwr_target[2:0]``
     - out
     - clk
     - Group count G of the current transport block, from its first group step (the rise of
       ``pwr_groups[0]``) until stepping off ends, one cycle before ``pwr_busy`` falls. It is 0
       at all other times, so also from the take to the first step.
   * - ``pwr_busy``
     - out
     - clk
     - A transport block is being prepared, loaded, decoded or unloaded, or its groups are
       being stepped off. ``sb_ready`` and ``hd_valid`` are high only while it is high.
   * - ``pwr_miss``
     - out
     - clk
     - The current transport block is flagged as a miss. It changes in the same cycles as
       ``pwr_target``.
   * - ``cfg_req``
     - in
     - cfg_clk
     - Request, held high until ``cfg_ack`` is seen high.
   * - ``cfg_we``
     - in
     - cfg_clk
     - Write when high, read when low. Held with ``cfg_req``.
   * - ``cfg_addr[7:0]``
     - in
     - cfg_clk
     - Register address (32-bit words). Held with ``cfg_req``.
   * - ``cfg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data. Held with ``cfg_req``.
   * - ``cfg_ack``
     - out
     - cfg_clk
     - Access done. High until ``cfg_req`` falls.
   * - ``cfg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - clk
     - Scan shift enable. Low in functional mode.
   * - ``scan_in[7:0]``
     - in
     - clk
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - clk
     - Scan chain outputs. Tied low in the RTL and driven by the chains after scan insertion.

Transport blocks
----------------

A descriptor on ``tmr_`` announces a transport block of B code blocks, all with one graph
and lifting size. The engine first prepares its reduced shift table and runs the slack
calculation, which picks the group count G and the iteration budget I. It then steps the
lane groups on, and for each code block in turn loads it from ``sb_``, decodes it and unloads it
on ``hd_``. After the last code block it steps the groups off again.

For lifting size Z we take P, the largest divisor of Z that is at most 32, and D = Z/P. A base
graph column c then occupies D words, and word w (0 to D-1) of column c holds the LLRs of
variable nodes ``c*Z + w + m*D`` for positions m = 0 to P-1. Positions P to 31 of a word carry
no data. Their bits are ignored on ``sb_`` and driven low on ``hd_``.

Soft-bit load stream
--------------------

Each code block is loaded as columns 2 to N-1 (N = 68 for BG1, 52 for BG2), column by column
and inside a column word by word, so beat j carries column ``2 + j div D``, word ``j mod D``.
That is 66*D beats for BG1 and 50*D for BG2. The first beat has ``sb_first`` high, and every
beat carries the transport block's tag. Columns 0 and 1 are punctured and are cleared by the
engine. An LLR of -128 is taken as -127.

The engine raises ``sb_ready`` only while it is loading. While it waits for the first beat of a
code block it takes and discards every beat that is not a first beat with the expected tag.
Once a code block has started, each beat is stored as the next word, except that a beat with
``sb_first`` high restarts the load at word 0 if its tag matches, and is discarded with a
return to waiting if it does not. This lets the stream realign after a dropped descriptor or a
core reset. ``sb_ready`` stays high for the whole load and is low in the cycle after the last
beat of a code block has been taken.

The HARQ buffer must send exactly B code blocks for every descriptor that the engine takes. A
transport block cut short (for example by a reset of the HARQ buffer alone) leaves the engine
waiting for its missing code blocks until a core reset or until beats with its tag come, which
it decodes as the missing code blocks. Beats of another tag are discarded meanwhile.

Hard-decision stream
--------------------

For each code block the engine sends the systematic columns, 22 for BG1 and 10 for BG2,
starting at column 0, in the same word order: beat j carries column ``j div D``, word
``j mod D``. Bit m of ``hd_data`` is the hard decision of position m (1 for a negative LLR),
for m below P. The last beat of a code block is the status beat, with ``hd_last`` high.
``hd_valid`` stays high and ``hd_data`` stays constant until the beat is taken.

.. list-table:: Status beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[5:0]``
     - Iterations run, 1 to 31.
   * - ``[6]``
     - The last iteration passed the early-termination test.
   * - ``[7]``
     - The transport block was flagged as a miss.
   * - ``[11:8]``
     - Transport-block tag.
   * - ``[14:12]``
     - Group count G.
   * - ``[15]``
     - 0
   * - ``[23:16]``
     - Code-block index inside the transport block, from 0.
   * - ``[31:24]``
     - 0

Descriptors
-----------

A strobe on ``tmr_valid`` is taken into a one-deep pending register when the engine is out of
reset. Its deadline counts down by one at every ``tmr_tick`` from the cycle after the strobe,
and stops at zero. When the engine is idle it takes the pending descriptor as the current one.
An idle engine takes a strobe in the cycle after it, and preparation starts one cycle later.
With a descriptor pending, ``pwr_busy`` is low for exactly one cycle between two transport
blocks, and that is the cycle in which the pending one is taken. The outcome of a strobe that
meets another request is given under Where requests meet.

Slack calculation
-----------------

For the current descriptor the engine computes, in ``clk`` cycles and with integer arithmetic,

- S(G) = ceil(P / (8G)), the passes a word needs with G groups on,
- C(G, I) = N*D + K*D + 1 + FIXED + I * (D * WORK[graph][S(G)] + M * ALLOW), where N is
  the column count, K the systematic column count and M the layer count (46 for BG1, 42 for BG2),
- U(G) = START[graph] + G * GATE_STEP,
- need(G, I) = U(G) + B * C(G, I),
- avail(G) = floor(max(T - SWITCH, 0) * 256 / CYCLE_TIME[G]), where T is the remaining deadline
  in ticks when the calculation starts, in the cycle after the descriptor is taken (Where
  requests meet says which ticks count), and CYCLE_TIME[G] (0 is read as 1) is the ``clk``
  period at G groups in 1/256 ticks.

I_max is ITER.max, read as 1 if it is 0. I_min is ITER.min, read as 1 if it is 0 and as I_max
if it exceeds I_max. G is the smallest of
1 to 4 with need(G, I_min) <= avail(G). I is then the largest budget from I_min to I_max with
need(G, I) <= avail(G). If no G fits, the block is a miss: G = 4 and I is the largest budget
from 1 to I_max that fits at four groups, or 1 if none does. If ``FORCE.groups`` is 1 to 4, G
is that value, and the block is a miss when need(G, I_min) > avail(G), with I chosen as for a
miss at that G. FORCE values 5 to 7 are read as 0.

A transport block that is not flagged as a miss ends within its deadline when these hold:

- START, WORK, ALLOW and FIXED bound the engine's real cycles. Their reset values do
  (specification, Iteration cycles), and the host must keep that when it writes them.
- START is at least the cycles from the take to the first group step. That is 650 for BG1,
  where the table preparation bounds it (2E + 15 = 647 cycles for E = 316 edges, then three
  to the step), and 419 for BG2, where the longest calculation bounds it (416 cycles, against
  409 for the preparation).
- Every code block's beats reach the engine at one a cycle from the first cycle in which the
  engine raises ``sb_ready`` for it, and no beats are discarded and no load is restarted ahead
  of the block or inside it.

Otherwise a block can end late without a miss flag. For example, the beats of a descriptor
dropped as an overrun, which the engine discards one a cycle, delay the next transport block's
load.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore writes. A read of an
unused address returns 0, and a write to it has no effect. Reset values are the core reset's.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C445043.
   * - 0x01
     - STATUS
     - RO
     - [0] busy, [1] descriptor pending, [5:2] groups on, [8:6] target G as on
       ``pwr_target``, [9] miss flag, which changes when a calculation ends and shows the
       previous transport block's flag until then, [10] decoding, set while the decode core
       works on a code block, from the end of its load to the start of its unload.
   * - 0x02
     - ERRORS
     - RW1C
     - [0] overrun, [1] descriptor dropped as malformed, [2] table access while busy,
       [3] miss, set when the calculation ends. Write 1 to clear a bit. An event in the cycle
       of the clearing write wins.
   * - 0x03
     - COUNTS
     - RO
     - [7:0] overruns, [15:8] misses (counted when the calculation ends), both saturating at
       255.
   * - 0x04
     - ITER
     - RW
     - [4:0] I_min (reset 1), [12:8] I_max (reset 8).
   * - 0x05
     - GATE_STEP
     - RW
     - [7:0] cycles between group steps (reset 8).
   * - 0x06
     - ALLOW
     - RW
     - [7:0] layer allowance in cycles (reset: see the specification).
   * - 0x07
     - FIXED
     - RW
     - [11:0] fixed cycles a code block (reset: see the specification).
   * - 0x08
     - SWITCH
     - RW
     - [15:0] clock-change time in ticks (reset 0).
   * - 0x09
     - FORCE
     - RW
     - [2:0] groups: 0 for the slack calculation's choice, 1 to 4 to force G (reset 0).
   * - 0x0A
     - START_BG1
     - RW
     - [11:0] START[0] (reset: see the specification).
   * - 0x0B
     - START_BG2
     - RW
     - [11:0] START[1].
   * - 0x10 to 0x13
     - CYCLE_TIME1 to 4
     - RW
     - [15:0] ``clk`` period at 1 to 4 groups in 1/256 ticks, rounded up (reset 256).
   * - 0x18 to 0x1B
     - WORK_BG1_S1 to S4
     - RW
     - [15:0] WORK[0][S] (reset: see the specification).
   * - 0x1C to 0x1F
     - WORK_BG2_S1 to S4
     - RW
     - [15:0] WORK[1][S].
   * - 0x20
     - TABLE_ADDR
     - RW
     - [10:0] shift-table address (reset 0).
   * - 0x21
     - TABLE_LO
     - RW
     - [31:0] table word bits 31:0 (reset 0).
   * - 0x22
     - TABLE_HI
     - RW
     - [6:0] table word bits 38:32 (reset 0). A write also writes {TABLE_HI, TABLE_LO} to the
       table at TABLE_ADDR and then increments TABLE_ADDR.
   * - 0x23
     - TABLE_READ
     - WO
     - A write reads the table at TABLE_ADDR into TABLE_LO and TABLE_HI.
   * - 0x30
     - LAST_ITER
     - RO
     - [5:0] iterations of the last decoded code block, [6] it passed (reset 0).
   * - 0x31
     - LAST_CYCLES
     - RO
     - [23:0] ``clk`` cycles of the last code block's decode, from the first read to the last
       write (reset 0).
   * - 0x32
     - LAST_BUDGET
     - RO
     - [4:0] iteration budget I and [10:8] G of the last calculation, set when it ends
       (reset 0).

A write to TABLE_HI or TABLE_READ while STATUS.busy is set is dropped and sets ERRORS.table,
because the engine itself reads and writes the table while busy. Every other register can be
read and written at any time. ITER, GATE_STEP, ALLOW, FIXED, SWITCH, FORCE, START, CYCLE_TIME and
WORK are read by the slack calculation when it starts, so a write during a transport block takes
effect with the next one. A write to 0x04 to 0x0B or 0x10 to 0x1F, the unused 0x14 to 0x17
included, while the calculation runs is held until it ends, and its acknowledge is delayed by
as much. The longest calculation is a miss at four groups with ITER.max at 31, which takes 418
cycles for BG1 and 416 for BG2.

Register port
-------------

The port uses a four-phase handshake. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` stable, the engine performs the access in the core domain and raises
``cfg_ack``, the host lowers ``cfg_req``, and the engine then lowers ``cfg_ack``. A new request
may start in the cycle after ``cfg_ack`` is seen low. ``cfg_ack`` rises at most four
``cfg_clk`` cycles plus three ``clk`` cycles after ``cfg_req``, unless the write is held by the
slack calculation. The first access after a register-port reset waits until the port has
drained (Resets), and its ``cfg_ack`` rises at most eight ``cfg_clk`` cycles plus eight ``clk``
cycles after ``cfg_req``. A reset that falls while an earlier drain is still under way adds up
to three ``cfg_clk`` cycles plus three ``clk`` cycles, since the new drain first waits for the
core's report of the earlier one to fall. The bounds count ``clk`` cycles, so they hold at
every ``clk`` rate, and an access waits while ``clk`` is stopped. They assume that each
synchronizer takes a change at the first edge after it, and each later capture adds one cycle
of its clock.

Resets
------

Each domain's reset acts on that domain alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Core reset (``rst_n`` low)
     - Inputs of the ``clk`` domain sampled at the first two rising ``clk`` edges after
       ``rst_n`` falls are taken and then lost, because the synchronized reset acts from the
       third edge on. ``sb_ready``, ``hd_valid`` and the ``pwr_`` outputs are gated by that
       reset and go low after the second edge. Every core register returns to its reset value,
       and a transport block in progress and a pending descriptor are lost. A code block half
       sent on ``hd_`` is not finished. The shift table keeps its contents, since it is an
       SRAM.
   * - Register access during core reset
     - Not acknowledged while the core is in reset. It is carried out when the core leaves
       reset, on the reset register values.
   * - Register-port reset (``cfg_rst_n`` low)
     - ``cfg_ack`` goes low and stays low, and the request to the core is withdrawn. The host
       lowers ``cfg_req``, since a request still high after the reset is a new access. An access
       that has reached the core domain completes there and its acknowledge is discarded.
       After the reset the port drains: it sends no request until the core reports that it
       sees neither the withdrawn request nor an answer to it. Decoding is not affected.
   * - First ``cfg_clk`` cycle after register-port reset
     - The cycle that ends at the third rising ``cfg_clk`` edge after ``cfg_rst_n`` rises. A
       request raised in it is carried out once the port has drained.
   * - First ``clk`` cycle after core reset
     - The cycle that ends at the third rising ``clk`` edge after ``rst_n`` rises. A strobe on
       ``tmr_valid`` in it is taken, and ``sb_ready`` and ``hd_valid`` are low.

Where requests meet
-------------------

These tables give the outcome wherever two requests can meet on one register, memory, stream or
the descriptor register, and say where the order is free. Cycles are ``clk`` cycles.

.. list-table:: Descriptors and ticks
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Strobe while idle, nothing pending
     - Taken in the next cycle. Preparation starts two cycles after the strobe.
   * - Strobe while busy, nothing pending
     - Held as pending. Its deadline counts down while it waits.
   * - Strobe while one is pending
     - Overrun. The new descriptor is dropped, ``ERRORS.overrun`` is set and
       ``COUNTS.overruns`` is incremented. The pending one is kept.
   * - Strobe with B = 0 or a lifting size not in the table
     - Dropped, ``ERRORS.descriptor`` set. Nothing else changes. This is checked first, so a
       malformed strobe while one is pending is not an overrun.
   * - Strobe in the cycle the pending one is taken (the cycle with ``pwr_busy`` low)
     - Held as the new pending descriptor, because the register is free from the next cycle.
       It is not an overrun.
   * - Strobe in the cycle before that
     - Overrun, since one is still pending.
   * - Strobe in the cycle a miss is decided
     - Handled as any strobe while busy. The miss belongs to the current transport block. An
       overrun in the same cycle sets its own bit and count, so both are recorded.
   * - Tick in the cycle of the strobe
     - Not counted.
   * - Tick in the cycle in which the descriptor is taken
     - Counted in T. T is ``tmr_deadline`` less the ticks from the cycle after the strobe to
       the cycle that takes it, both included, so for an idle engine a tick in the cycle after
       the strobe is counted.
   * - Strobe while the core is in reset
     - Ignored. Nothing is recorded.
   * - Strobe in the cycle ``rst_n`` falls, or the next
     - Taken, and lost at the third edge after the fall, as any pending or current descriptor
       is.
   * - Strobe in the first cycle after core reset
     - Taken as for an idle engine.

.. list-table:: Registers and the shift table
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to ITER, GATE_STEP, ALLOW, FIXED, SWITCH, FORCE, START, CYCLE_TIME or WORK while a
       transport block runs
     - Used from the next calculation on. A pending descriptor is calculated when it is taken,
       so it uses the values of that cycle, not those of its strobe.
   * - Write to 0x04 to 0x0B or 0x10 to 0x1F (0x14 to 0x17 included) while the calculation
       runs
     - Held until the calculation ends, with its acknowledge. Reads, and writes to other
       addresses, are not held.
   * - Such a write and a descriptor strobe close together
     - Order free. The write is used by this transport block if it reaches the core by the
       cycle in which the descriptor is taken, otherwise by the next. The port does not show
       that cycle.
   * - Write of 1 to an ERRORS bit in the cycle of an event of that bit
     - The event wins and the bit stays set. Other bits keep their events.
   * - Events of different kinds in one cycle (for example an overrun and a miss)
     - Each sets its own ERRORS bit, and an overrun and a miss each count in COUNTS.
   * - TABLE_HI or TABLE_READ write while STATUS.busy is set (preparation, group steps, load,
       decode, unload)
     - Dropped. ERRORS.table is set and TABLE_ADDR, TABLE_LO and TABLE_HI keep their values.
       Writes to TABLE_ADDR and TABLE_LO are carried out.
   * - TABLE_HI or TABLE_READ write and a descriptor strobe close together
     - Order free. An access that reaches the core by the cycle in which the descriptor is
       taken is carried out before the preparation reads the table, so a written word is used
       by this transport block. A later one is dropped with ERRORS.table.

.. list-table:: Streams
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``hd_ready`` low while the status beat is shown
     - ``hd_valid``, ``hd_last`` and ``hd_data`` hold. The engine does not load the next code
       block (``sb_ready`` stays low) and, after the last one, keeps its groups on and a pending
       descriptor waiting, until the beat is taken.
   * - Beat with ``sb_first`` high during a load
     - As in Soft-bit load stream: a matching tag restarts the load, another tag abandons it.

.. list-table:: Resets and register accesses
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Access raised during core reset
     - Carried out after the reset on the reset values. A TABLE_HI write therefore writes
       {TABLE_HI, 0} to word 0 and leaves TABLE_ADDR at 1.
   * - Access that the core carries out in the cycle before its reset takes effect
     - Carried out once. The core keeps its answer through the reset while the request is up,
       so the port acknowledges it and the access is not repeated.
   * - Access in the core while it is in reset
     - Not carried out until the reset ends, for every register, so the shift table is not
       written during a reset. A table load that a core reset interrupts must start again
       from TABLE_ADDR = 0, since TABLE_ADDR returns to 0.
   * - Access cut by a register-port reset
     - As in Resets: completed once in the core if it got there, else not carried out, so the
       register holds its old or its new value. The next access gets its own answer.

The bench checks these rows in its runs:

- ``slack``: ticks in the cycle of each idle strobe and the next, and in the cycle that takes
  each pending descriptor, on deadlines at a fit boundary. A read, a TABLE_LO write and an
  ALLOW write during the calculation, with their acknowledge times. A strobe in every cycle
  while a miss is decided, with a descriptor pending.
- ``small``: FORCE written while one transport block runs and the next is pending, twice.
  ``hd_ready`` held low for 40 cycles at every status beat.
- ``descriptors``: overruns, malformed strobes, strobes in the cycle ``rst_n`` falls, during
  core reset, in its last cycle and in the first cycle after it, and a strobe in the cycle
  that takes the pending descriptor.
- ``registers``: TABLE_HI writes during the preparation and during the decode, TABLE_READ
  during the decode, and a TABLE_HI write raised during core reset.
- ``core_reset`` and ``cfg_reset``: the rows of Resets, in load, decode and unload.
- ``cuts``: a register-port reset that cuts a write held by the calculation, at six points
  one ``cfg_clk`` cycle apart around the calculation's end, and one that cuts a write to an
  idle engine in the first four ``cfg_clk`` cycles of its request, each at ``clk`` periods of
  941, 1,882, 3,764 and 5,000 ps. The access raised in the first ``cfg_clk`` cycle after the
  reset is a read or a TABLE_HI write, and its acknowledge time is held to the bound under
  Register port. Then a TABLE_HI write, an ALLOW write and an ALLOW read with ``rst_n``
  falling 3 to 11 cycles after ``cfg_req`` and low for 3 to 8 edges.
- Two runs repeat ``descriptors``, ``core_reset``, ``cfg_reset`` and ``registers`` with ``clk``
  at 3,764 and 1,882 ps, the one- and two-group rates, with ``ticks`` (ticks at twice the
  one-group period while a descriptor is pending, on deadlines at the G = 1 fit boundary) and
  ``rate_change`` (the same with ``clk`` following ``pwr_target`` as a power controller would
  set it). The first adds ``short_stream``: a transport block one code block short, beats of
  another tag, the same tag again, and a core reset in mid-load.

These are not checked by a bench run: an ERRORS clear in the cycle of an event, a strobe in the
cycle before the pending one is taken, and the two rows whose order is free. Each needs a
request in one chosen ``clk`` cycle, and the port does not show the cycle of an access. Nor
are a second register-port reset during a drain or a ``cfg_req`` held through a port reset
(design review, RP-2 and RP-3), an idle ``clk`` rate slower than 3,764 ps outside ``cuts``,
or ``clk`` stopped with a descriptor pending, which the integration notes forbid.

Shift table
-----------

The table is loaded at boot through TABLE_ADDR, TABLE_LO and TABLE_HI. Entry n of graph g
(edges in row-major order of TS 38.212 Tables 5.3.2-2 and 5.3.2-3, BG1 first at n = 0 to 315,
then BG2 at n = 316 to 512) occupies words 3n, 3n+1 and 3n+2. Word 3n+j holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[8:0]``
     - Shift value V of set index 3j.
   * - ``[17:9]``
     - V of set index 3j+1.
   * - ``[26:18]``
     - V of set index 3j+2 (0 for set 8, which does not exist).
   * - ``[33:27]``
     - Column c.
   * - ``[34]``
     - The edge is the last of its row.
   * - ``[38:35]``
     - 0.

Words 1539 to 2047 belong to the engine, which writes its reduced table there for each
transport block. A host write there is carried out but is overwritten by the next transport
block.
