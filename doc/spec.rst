Falkenberg-LDPC engine specification
====================================

The engine, ``ldpc_engine``, decodes 5G NR LDPC code blocks of base graphs 1 and 2 at all 51
lifting sizes with layered offset min-sum. It is one flat ASAP7 block clocked at 1.0625 GHz
(941 ps), with 32 check-node lanes in four clock-gated groups of eight, four 256x256 SRAMs
for one code block's a-posteriori LLRs and six 2048x39 SRAMs for the shift table and the
check-node state. A slack calculation picks the fewest lane groups that still meet the
transport block's HARQ-ACK deadline, and a gating sequencer reports the setting to the power
controller, which scales the clock and rail outside this block. This is the reconfiguration
scheme of Goel and Shanbhag's "Low-Power Digital Signal Processing via Dynamic Algorithm
Transformations" (the signal monitoring block and the reconfigurable processing block of its
introduction), with the deadline slack in place of the monitored signal. Their
voltage-overscaling and error-cancellation schemes are not used: the engine is timing-clean at
every setting. Ports, registers and stream formats are in the interface description.

Arithmetic
----------

- LLRs are 8-bit two's complement and saturate to -127 to +127. ``sat(x)`` below clips x to
  that range.
- Check messages R are 5-bit sign-magnitude, with magnitudes 0 to 15.
- Hard decisions are 1 for a negative LLR and 0 otherwise.

For each check row r and each of its edges e, in the base graph's table order:

1. The old message is ``R_old(e)``. It is 0 in iteration 0. Later its magnitude is ``min2`` if
   ``e`` equals the row's stored index and ``min1`` otherwise, and its sign is the edge's
   stored sign bit.
2. ``Q(e) = sat(APP - R_old(e))``, where APP is the LLR of the variable node that the edge
   reaches.
3. The edge magnitude is ``m(e) = min(max(|Q(e)| - 1, 0), 15)``, which applies the one-LSB
   offset before the minimum search.
4. Starting from ``min1 = min2 = 15`` and ``index = 0``: if ``m(e) < min1`` then
   ``min2 = min1``, ``min1 = m(e)``, ``index = e``; otherwise if ``m(e) < min2`` then
   ``min2 = m(e)``. Here e counts the row's edges from 0.
5. The row sign is the XOR of the signs of all ``Q(e)`` (a sign is 1 for a negative value).

After the last edge of the row, for each edge: ``R_new(e)`` has magnitude ``min2`` if e is the
index and ``min1`` otherwise, and sign ``row sign XOR sign(Q(e))``. The APP is written back as
``sat(Q(e) + R_new(e))``. The row's ``min1``, ``min2`` and ``index`` and each edge's sign of
``R_new`` are stored for the next iteration. Because ties give equal magnitudes, the result does
not depend on the order in which equal minima arrive, but we keep table order everywhere.

Layered schedule
----------------

Layers (base graph rows) run in order. A lifted row group of layer l consists of the Z check
rows ``l*Z + k + m*D`` for one k (0 to D-1) and m = 0 to P-1, so check group k of a layer
maps onto the 32 lanes with row ``k + m*D`` on lane-order position m. The groups of a layer run
in the order k = 0 to D-1, and each group's edges in table order.

For an edge with shift value V, the reduced shift is ``s = V mod Z``, split as ``s = a*D + b``
with ``0 <= b < D``. Check row ``k + m*D`` then reaches variable ``(k + b) + (m + a)*D`` of
the column, which is word ``w = (k + b) mod D`` at position ``(m + a') mod P``, with
``a' = a`` if ``k + b < D`` and ``a' = a + 1`` otherwise. The forward shifter therefore
rotates the word so that lane-order position m receives word position ``(m + a') mod P``,
and the reverse shifter rotates by ``(P - a') mod P``.

The result of decoding is defined by processing groups strictly one after another: group k
reads every edge, then writes every edge, before the next group reads. The hardware overlaps
groups and layers, but every read of a word must see every earlier write to it in this order.
Results are therefore independent of the group setting and of stalls.

Early termination
-----------------

An iteration passes when, for every check row, the XOR of the hard decisions of the APP values
it reads in that iteration (as read, before ``R_old`` is subtracted) is 0, and no write in that iteration changes the hard decision of
the word position it writes. Only positions below P count. Decoding stops after the first
iteration that passes, or after I iterations. The status gives the iterations run and whether
the last one passed.

The rule costs one confirming iteration. A block that first becomes a codeword during
iteration i is still changing hard decisions in that iteration, so it passes in iteration i+1
at the earliest. We accept this because checking the syndrome on the stored LLRs would need
another full pass over the code block.

Code-block storage
------------------

The linear word address of column c, word w is ``A = c*D + w``. It is held in APP bank
``A mod 4`` at row ``A div 4``. BG1 at Z = 384 uses 68*12 = 816 words, 204 rows of each bank.

Columns 0 and 1 are cleared to 0 before the load stream fills columns 2 to N-1. Load, decode
and unload of a code block run one after another.

Check-node state
----------------

The five state SRAMs form one 195-bit word at each address. Lane-order position q (0 to 31)
owns bits ``6q`` to ``6q+5``, and bits 192 to 194 are unused. Every position carries the same
bit stream, which restarts at address 0, bit 0 in every iteration. Stream bit n lies at address
``n div 6``, bit ``n mod 6`` of the position's six bits. For each layer and, inside it, each
group k, the stream holds 13 bits of row state (``min1`` in bits 0 to 3, ``min2`` in 4 to 7,
``index`` in 8 to 12, least significant bit first) followed by one ``R_new`` sign bit per edge
in table order. The last word of an iteration is padded.

A position needs ``D*(L*13 + E)`` bits in an iteration, with E the graph's edge count (316 or
197). BG1 at Z = 384 needs 12*(46*13 + 316) = 10,968 of the 12,288 bits, which is 89%.

In iteration 0 the state is taken as zero and is not read, so the SRAMs are never cleared.

Shift table
-----------

The table SRAM holds the boot-time table that the interface description defines. For each
transport block the engine writes a reduced entry for every edge of the graph at word 1539 + e:
``[6:0]`` column c, ``[11:7]`` a, ``[15:12]`` b and ``[16]`` last edge of its row, computed from
the set index of Z (Z = A*2^j with A in 2, 3, 5, 7, 9, 11, 13, 15 gives set 0 to 7). A TABLE_READ
of a reduced word returns bits 38:17 as 0.

Decode pipeline
---------------

A slot is one pass of one edge of one group. With G groups on, 8G lanes serve a word in
S = ceil(P/(8G)) passes, and in pass p lane l takes lane-order position ``p*8G + l``. A check-node
lane holds the arithmetic of both phases for one position a cycle. The per-position state
(minimum search, finished row state and edge signs) is held in a central position-state block
outside the group clock gates, because at G < 4 a position is served by a lane of another
group.

The read side issues slots, reads the table, the APP word and the state stream, rotates the word
into lane order, forms Q on the lanes, runs the minimum search and stores Q with the word's
address, rotation and old hard decisions in the Q FIFO. When a group's last slot has passed, its
row state moves to one of two finished buffers. The write side takes the Q FIFO entries of the
oldest finished group in any order, forms ``sat(Q + R_new)`` on the lanes over S passes,
rotates the word back and writes it to the same address. It also streams the group's new row
state and signs into the state SRAMs.

Bank conflicts, hazards and the freeze
--------------------------------------

Each APP bank and each state SRAM has one port. The write side has priority on both. It is
never stopped by the read side, so it always makes progress with what it has.

- A column hazard is a read of a word whose write from an earlier group is still pending. The
  write-back scoreboard compares each slot that the sequencer is about to plan with every pending
  write address (in the read pipeline, the Q FIFO and the write pipeline). On a hit the
  sequencer plans an empty slot instead, and tries again next cycle. The pipeline keeps moving,
  so the awaited group completes and its write lands first. The write side writes an awaited word
  ahead of the others of its group.
- The freeze stops the read side for one cycle. It is decided in cycle t from what cycle t+1
  would do and registered, and in cycle t+1 it holds every read-side pipeline register (the slot
  queue, the capture stage, both forward shifter stages, the lanes' read-phase registers and the
  minimum search) and turns off every read enable. Its causes are: the next APP read's bank
  equals the bank that the write side writes in that cycle, the Q FIFO has no free entry for the
  slot that reaches it, the state stream has not delivered the bits that slot needs, and no
  finished buffer is free for a group that completes. Each cause is cleared by the write side,
  which keeps running. A freeze lasts one cycle and is decided afresh in every cycle.
- The freeze is registered in one copy for each lane group, each SRAM column, each datapath
  octet and the write side, and the copies are kept through synthesis. The slot queue, the slot
  registers and the Q FIFO move on registered copies of its inverse, and the causes are formed
  for both outcomes of the current cycle and picked by a kept copy, so no cause reaches an
  enable through more than one multiplexer.
- The write side picks, among the Q FIFO entries of its group, one whose bank differs from the
  bank of the read planned for the cycle of its write, so bank freezes are rare. Empty slots are
  planned before that window, so the planned reads do not move after a write has been chosen,
  except by a freeze.
- SRAM wrappers keep an output hold register that always shows the data of the last read, since
  the kit's model drives X on the read port of a disabled macro and the data of a read must
  survive a freeze.

There is no skid storage on the 256-bit datapath. The wrappers' hold registers are not skid
storage: each holds one read, the data path never has two words in flight for one stage, and
the holds exist because the macro model cannot keep its output.

The requirements ask that a stall freeze every lane pipeline register and memory enable. We
apply that to the read side only. Freezing the write side as well would stop the only logic
that clears the causes of a freeze (a full Q FIFO, both finished buffers busy, the state port
taken), and the engine would hang.

Iteration cycles
----------------

The cycle model counts, for each layer, the slots of its D groups or the state traffic of the
group, whichever is longer, plus an allowance per layer for hazards and layer changes:

``WORK[g][S] = sum over layers of max(d*S, ceil(2*(13 + d) / 6))``, where d is the layer's degree,
and iteration cycles = ``D*WORK[g][S] + M*ALLOW`` with M the layer count.

A group's state traffic is its 13 + d bits read and 13 + d bits written through six bits a
position a cycle.

Clocks and resets
-----------------

``clk`` clocks the whole engine except the register port's host side, which runs on
``cfg_clk``. The two are asynchronous. The register port crosses them with a four-phase
handshake: the request and acknowledge levels pass through two-flop synchronizers, and the
address, write data and read data are held stable while the level that qualifies them is
high, so they are sampled without synchronizers. A register-port reset withdraws the request
at once, so after each such reset the port drains with a second pair of levels (flush and
its report from the core, each through a two-flop synchronizer) before it changes the
command words or raises a new request.

- ``clk`` feeds two branches. The engine gate (``u_engine_gate``) at the root stops the clock
  of every unit that works only on a transport block: the slack calculation, the table
  preparation, the decode core, the APP banks and the state SRAMs. Its enable is a register
  (``engine_on``) loaded with the core reset, a sequence state other than IDLE or a take, so
  the branch gets every edge from the one after the edge that takes a descriptor up to one
  edge after the sequence returns to IDLE. A core reset that starts while the engine is idle
  reaches the branch from its second edge on, and one more edge passes after it ends. The
  register port, descriptor intake, sequence, gating sequencer, both stream ports and the
  shift-table SRAM stay on the free branch, so that register access, descriptors and the
  table load work while idle. The four lane-group gates, the Q FIFO entry gates and the
  position-state gate are ICG cells placed near their loads. The SRAM clock pins hang on the
  register tree, not on a tree of their own, so that a macro's read data arrives with the same
  insertion delay as the registers that capture it. The skew target at the registers is 80 ps,
  because the freeze broadcast from its registered copies to every read-side enable has no room
  for more.
- Each reset pin enters a two-flop synchronizer of its own domain, and every register resets
  synchronously from the synchronizer's output. The kit's scan flip-flops have no asynchronous
  reset, which rules out the usual asynchronous assertion.
- In scan shift mode both clocks run at 5 ns, ``scan_en`` is high and every clock gate is
  forced open through its test enable. The eight chains are balanced and stitched by placement,
  with a lockup latch wherever a chain passes from one clock domain to the other.

The registers of the slack calculation reset to these values, which the model uses as well:

.. list-table::
   :header-rows: 1

   * - Register
     - S = 1
     - S = 2
     - S = 3
     - S = 4
   * - WORK, BG1
     - 355
     - 632
     - 948
     - 1264
   * - WORK, BG2
     - 267
     - 394
     - 591
     - 788

- ALLOW resets to 9. It covers hazards and layer changes, which are worst at D = 1, where every
  layer change waits on a column hazard. With 8, the regression over all 51 sizes found BG1 at
  Z = 26 to 32 with one group (D = 1, S = 4) up to 15.5 cycles an iteration over the model
  (9,981 cycles against 9,888 for six iterations at Z = 30).
- FIXED resets to 96 cycles a code block, for the pipeline fill after the load, the drain of the
  last group's writes and the first unload read.
- START resets to 1024 cycles for BG1 and 768 for BG2, above the least values that the
  interface description gives (Slack calculation). Table preparation reads and writes one entry of
  every edge on the single-port table SRAM in 2E + 15 cycles, and the slack calculation runs
  beside it.

At BG1 Z = 384 with four groups the model gives 12*355 + 46*9 = 4,674 cycles an iteration,
against at most 4,750 in the requirements. The decode-core harness measured 4,376.

Floorplan
---------

The floorplan, with its outline derivation, macro and pin coordinates, power grid and clock
plan, is part of this specification and is kept in its own note so that the flow and the
document change together.

.. include:: floorplan.rst
