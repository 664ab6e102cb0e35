.. ===========================================================================
.. spec.rst : Fluela-LDPC decoder tile specification
.. ===========================================================================

======================================
Fluela-LDPC decoder tile specification
======================================

1. Design
=========

The tile decodes a non-binary spatially coupled LDPC code over GF(16) with a
window decoder. It is the soft-decision FEC decoder of a 100G coherent DSP and
runs from the decoder clock ``clk`` at 1.125 GHz (888.8 ps). Channel bit LLRs
enter on the north edge, decoded symbols leave on the south edge, and the
registers are reached over AHB-Lite on the west edge. A 512-bit transmit bus
crosses the tile from north to south through three register stages.

Four engines each hold one coupled position of the window. A north-south spine
between them holds the intake, the coupling links, the window controller, the
decision and syndrome logic, the registers and the pass-through bus. One window
step decodes one position of 256 symbols (1,024 coded bits) in 64 x L cycles,
where L is the message list length. The specification accepts L from 6 to 8.
L is 6, chosen from the placed cell count (section 10), so a step is 384
cycles and the tile decodes 2.67 coded bits per cycle, above the 2.0 that the
DSP needs.

The hierarchy is shown in the table below.

============== ================= ===================================================
Level          Module            Contents
============== ================= ===================================================
top            ``ldpc_tile``     spine units, four engines ``u_engine0`` to ``u_engine3``
partition      ``ldpc_engine``   ``vnu``, ``coef``, ``cnu``, ``mem``, ``seq``, six macros
============== ================= ===================================================

2. Code
=======

2.1 Field
---------

Symbols are elements of GF(16) in the polynomial basis over the primitive
polynomial x^4 + x + 1. Bit b of a symbol is the coefficient of x^b. Addition
is the bitwise XOR of the four bits.

2.2 Structure
-------------

The code has column weight 2, row weight 8, coupling memory 1 and 256 symbols
per coupled position. It is quasi-cyclic with lifting Z = 64. The 256 variable
nodes of a position form four column groups c = 0 to 3 of 64 nodes. Node
(c, n) of a position is symbol index i = 64c + n, and symbols enter and leave
the tile in ascending order of i.

Each position t has 64 check rows r = 0 to 63. Row r of position t joins eight
nodes, all indices modulo 64:

* node (c, r + a_c) of position t, with coefficient h0_c (edges 0 to 3)
* node (c, r + a_c - d_c) of position t - 1, with coefficient h1_c (edges 4 to 7)

Node (c, n) of position t therefore lies on row n - a_c of its own position
(its edge 0) and on row n - a_c + d_c of position t + 1 (its edge 1). The
check equation of a row is the GF(16) sum of coefficient times symbol over its
eight edges, equal to zero.

The code constants are listed below.

======= ============ ============ ============ ============
Column  a_c          d_c          h0_c         h1_c
======= ============ ============ ============ ============
0       0            1            1            5
1       21           2            3            9
2       42           4            7            14
3       55           7            12           2
======= ============ ============ ============ ============

The offsets d_c are distinct, so no two rows share two nodes and the graph has
no cycle of length 4. The offsets a_c only relabel nodes within a column group.
The reference model prints the girth (section 9).

2.3 Frames and termination
--------------------------

A frame is a sequence of P data positions 0 to P - 1, where P is the frame
length of the CONTROL register (1 to 255). Position 0 of a frame
has an all-zero left neighbour, so rows of position 0 use zero for the
position -1 terms. After position P - 1 the intake inserts one terminating
position of known-zero symbols, which consumes no input. Its rows tie the
last data position to zero.

A valid codeword satisfies every row of positions 0 to P, with position P
all-zero. The reference model encodes with column group 3 as parity in
positions 0 to P - 2, and with column groups 2 and 3 as parity in position
P - 1, solved together with the terminating rows.

3. Quantization and list formats
================================

3.1 Channel LLRs
----------------

A channel beat carries two symbols. Each symbol is four signed 6-bit bit LLRs
in two's complement, where a non-negative LLR favours bit value 0. The beat
layout is given below.

============================ ==============================================
Bits of ``llr_data``         Content
============================ ==============================================
[6b+5 : 6b]                  LLR of bit b of the beat's first symbol (2k)
[24+6b+5 : 24+6b]            LLR of bit b of the beat's second symbol (2k+1)
============================ ==============================================

Beat k of a position carries symbols 2k and 2k + 1, so a position is 128
beats.

For each symbol the intake forms the magnitude m_b = min(\|LLR_b\|, 31) and
the hard bit h_b (1 when LLR_b is negative). The channel cost of a symbol
value x is

   cost(x) = sum over b of m_b when bit b of x differs from h_b, else 0

which lies in 0 to 124. The channel list holds the L values x with the
smallest cost, sorted by ascending cost and, for equal cost, by ascending x.

3.2 Channel word
----------------

One 128-bit word of a channel bank holds one symbol. Entry k of the channel
list (k = 0 to L - 1) occupies bits [12k+11 : 12k], with the symbol in the low
four bits and the 8-bit cost above it. Bits [12L+5b+4 : 12L+5b] hold m_b for
b = 0 to 3. The remaining bits are zero.

The cost of any symbol can be recomputed from the word as the sum of m_b over
the bits where x differs from the symbol of entry 0. This is exact, because a
bit with m_b = 0 adds nothing whichever hard value it has. The word therefore
values symbols that are not in its list.

The terminating position is built by the same datapath from bit LLRs of +31
on every bit of every symbol.

3.3 Message list
----------------

A message list holds L entries of a 4-bit symbol and a 4-bit reliability, 8L
bits (48 bits at L = 6, 64 at L = 8). Entry k occupies bits [8k+7 : 8k], symbol in the low
four bits. Reliability 0 is the most likely value and 14 the least likely
that is stored. Reliability 15 marks an absent entry, whose symbol field is 0.
Present entries come first, in ascending order of reliability. A symbol
appears at most once among the present entries.

The value of a list for a symbol x is the reliability of the present entry
with symbol x, or 15 if there is none. Two lists are used as constants:

* the no-information list, with every entry absent, which gives every symbol
  the same value
* the certain list of symbol x, with entry 0 equal to (x, 0) and every other
  entry absent

On a link, a list travels with one more bit (bit 8L), the parity of a step
(section 5.4).

4. Node processing
==================

4.1 Variable node
-----------------

A variable node is read once per step. The read gives its channel word and the
two check-to-variable lists A (edge 0) and B (edge 1). In the first step of a
position both A and B are taken as no-information lists, whatever the memory
holds. The candidate set S is the union of the channel list's symbols and the
present symbols of A and B. For each x in S:

* chan(x) is the cost of x recomputed from the channel word (section 3.2)
* T0(x) = chan(x) + 2 B(x) is the total toward edge 0
* T1(x) = chan(x) + 2 A(x) is the total toward edge 1
* P(x) = chan(x) + 2 A(x) + 2 B(x) is the posterior total

The output list for edge e holds the first L candidates in ascending order of
(T_e(x), x). With m the smallest T_e in S, each entry's reliability is
min((T_e(x) - m) >> 1, 15). An entry whose reliability is 15 is absent.

The hard decision is the x in S with the smallest (P(x), x).

4.2 Coefficients
----------------

Before the check node, every present entry of the list on an edge with
coefficient h has its symbol multiplied by h. After the check node, every
present entry of an output list has its symbol multiplied by the inverse of
h. Entries keep their positions in the list and are not sorted again.

The inverses are h0 = (1, 3, 7, 12) to (1, 14, 6, 10) and h1 = (5, 9, 14, 2)
to (11, 2, 3, 9).

4.3 Elementary check node
-------------------------

The elementary check node ECN(U, V) combines two lists by the min-sum rule of
GF(16), where an output symbol is the sum of one symbol of U and one of V. It
uses four bubbles. Bubble k starts at (k, 0), meaning entry k of U paired with
entry 0 of V. A bubble at (i, j) is live when U[i] and V[j] are present and
j < L, and its value is then U[i].rel + V[j].rel.

The node makes exactly L selections, one a cycle in the engine. A selection:

1. picks the live bubble with the smallest value, the lowest k on a tie
2. forms the candidate (U[i].sym XOR V[j].sym, min(value, 14))
3. advances the winning bubble from (i, j) to (i, j + 1)

A selection with no live bubble forms no candidate. A candidate whose symbol
is already present in the output list is discarded. Otherwise it becomes the
next present entry of the output list. After L selections the remaining
entries are absent, so an output can hold fewer than L present entries.

The selection loop (compare, pick, advance) closes in one cycle. The duplicate
test works on the candidate stream and lies outside that loop.

4.4 Check node
--------------

A check row has inputs U0 to U7. U_c (c = 0 to 3) is the edge-0 output list of
its own node (c, r + a_c), multiplied by h0_c. U_(4+c) is the list that arrives
for node (c, r + a_c - d_c) of the previous position, multiplied by h1_c. The
forward-backward node uses 18 elementary nodes:

* forward: f1 = ECN(U0, U1), then f_k = ECN(f_(k-1), U_k) for k = 2 to 6
* backward: b6 = ECN(U7, U6), then b_k = ECN(b_(k+1), U_k) for k = 5 to 1
* merge: C_k = ECN(f_(k-1), b_(k+1)) for k = 1 to 6, with f0 = U0 and b7 = U7

The outputs are C0 = b1, C1 to C6, and C7 = f6. C_k is multiplied by the
inverse coefficient of edge k. C0 to C3 are the new check-to-variable lists of
the row's own nodes. C4 to C7 go back to the previous position's nodes.

5. Schedule
===========

5.1 Slots and steps
-------------------

Time is divided into slots of L cycles by a free-running slot counter that all
engines and the window share. A step is 64 consecutive slots, the active
slots 0 to 63, and starts only on a slot boundary. Between steps the window
can wait any number of slots. Rows already in an engine's check-node pipeline
keep moving during such a wait, and the transmit queues move only in active
slots.

In active slot j an engine reads the four nodes (c, j + a_c) of its position,
one per column group, and its check node takes row j. Because the four
engines run in lockstep, every engine processes row j in the same slot.

5.2 Window and roles
--------------------

Position p is held by engine p mod 4 for four consecutive steps, one iteration
a step. In a step the four positions have ages 0 (newest, first iteration) to
3 (oldest, last iteration). The ring of links joins engine k to engine
k + 1 mod 4, so every link joins a position to the next one, except the link
from the newest to the oldest.

A position in the window is one of three kinds:

* a data position of a frame, marked when it is the first position of its frame
* a terminating position (section 2.3)
* an empty position, which holds no data and is taken only while the window
  drains

5.3 Message paths
-----------------

Each node read sends its edge-0 list to its own check node, and its edge-1
list to the transmit queue of column group c. The list waits there for d_c
active slots and then leaves on the link toward the next position, where row
j + d_c uses it. A list made in one of the last d_c slots of a step is used by
row j + d_c - 64 of the next step.

The check node of row r writes C0 to C3 into its own engine's memory (edge 0 of
the row's nodes) and sends C4 to C7 back over the link to the previous
position, which writes them as edge 1 of its nodes.

An engine writes the results of row r within 56 slots of active slot r. Since
every d_c is at most 7, a node read then sees, independently of any wait
between steps:

* edge 0: row n - a_c of its own position from the previous step
* edge 1: row n - a_c + d_c of the next position from the previous step when
  n - a_c + d_c < 64, and from the current step otherwise

5.4 Step parity and boundary lists
----------------------------------

Every list on a link carries a parity bit. A variable-to-check list carries the
parity of the step whose row will use it, which is the step in which it leaves
the transmit queue. A check-to-variable list carries the parity of the step
whose row made it. The spine's coupling register treats each list by the roles
and kinds of the step that its parity names.

The coupling register replaces lists as given below, in this order of
precedence.

===================== ======================================== ==============================================
List                  Condition in the list's step             Replacement
===================== ======================================== ==============================================
variable-to-check     receiver holds a frame's first position  certain list of symbol 0
variable-to-check     receiver holds the oldest position       certain list of the decision of node
                                                               (c, r + a_c - d_c) of the position that left
                                                               before that step
check-to-variable     receiver holds the newest position       no-information list
check-to-variable     receiver holds a terminating position    no-information list
===================== ======================================== ==============================================

The rows of a terminating position therefore always see certain zero lists
from their own nodes, and a frame's decisions do not depend on what the window
held before or after it. The receiving engine checks the parity of every list
against the row it serves. A variable-to-check list with the wrong parity is
used as a no-information list, and a check-to-variable list with the wrong
parity is not written.

5.5 Decisions and syndrome
--------------------------

In the step in which a data position is the oldest, the hard decision of each
node read is its final decision. The 256 decisions are buffered and leave as
32 beats once the step ends. The spine also counts the rows of that position
whose check equation fails, using the decisions of the position and of the
previous data position of its frame (zero for a frame's first position).

6. Window control
=================

6.1 Loading
-----------

The intake turns each symbol into its channel word, one symbol a cycle, and
writes it to the loading bank of the engine that will hold the position. Each
engine has two channel banks. One holds the position that the engine decodes,
the other loads the next position for that engine. The intake loads one
position at a time, into the engine after the newest.

The intake looks for ``llr_first`` after a decoder reset and at every expected
frame start, and discards beats until it sees it. A beat with ``llr_first``
always starts a new frame with the frame length then in effect:

* at an expected frame start it is position 0
* in the middle of a frame the partly loaded position is dropped, the old
  frame is terminated by inserting its terminating position into the same
  bank, and the new frame's position 0 loads after it
* if the old frame has no complete position, no terminating position is
  inserted

The output of a truncated frame is its complete positions only.

6.2 Stepping
------------

At each slot boundary the window starts a step if either holds:

* the next position (data or terminating) is fully loaded, and the decision
  buffer that the step will write is free
* the window must drain, and has waited 8 slots without a loaded position

The window must drain when its newest position is terminating or empty and it
still holds a data or terminating position. Empty steps come in groups of
four, so that a partly loaded position stays in its loading bank and the ring
returns to the same engine. An empty position changes no bank selection.

A decision buffer is free when its previous contents have left on the output.
``llr_ready`` and ``dec_valid`` therefore stall the whole window, never part of
it. In steady traffic within a frame the window steps every 64 x L cycles.

7. Clocks and resets
====================

7.1 Clocks
----------

The clocks are listed below.

========== ============ ================ ===============================================
Clock      Mode func    Mode shift       Domain
========== ============ ================ ===============================================
``clk``    888.8 ps     5,000 ps         decoder, engines, pass-through bus
``hclk``   2,000 ps     5,000 ps         AHB-Lite slave and configuration
========== ============ ================ ===============================================

The clocks are asynchronous. Two crossings join them, each a continuous
handshake that repeats a snapshot: the status counters from ``clk`` to
``hclk``, and the frame length from ``hclk`` to ``clk``.

7.2 Decoder reset
-----------------

``rst_n`` is active low. It is synchronized to ``clk`` on both edges by a
two-flop synchronizer and then drives a distribution register, whose output
resets the spine. A second register beside it feeds the engines, which
register the reset once more at their input. ``llr_ready``
and ``dec_valid`` are flops cleared by the synchronizer's output as well,
one edge ahead of the spine. They are therefore low from the third rising
edge of ``clk`` after ``rst_n`` falls, the last edge at which either stream
can transfer, and the spine enters reset at the fourth. A neighbour on
``clk`` never sees them change between edges. In mode ``shift``
(``test_mode`` = 1) the synchronizer is bypassed.

A decoder reset alone:

* empties the window, the intake, the decision buffers and the counters
* leaves the channel and check-message memories as they are (the first step of
  every position ignores their old contents)
* sets the intake to discard beats until ``llr_first``
* keeps the pass-through bus running
* leaves the AHB-Lite slave working. The status handshake stops while either
  reset is asserted, so the status copies keep the last snapshot taken
  before the reset, and the first snapshot after ``rst_n`` rises shows the
  cleared counters

After the reset ends, ``llr_ready`` stays low until the frame length has
been copied from CONTROL into the decoder's domain, which takes at most 16
``clk`` cycles after ``rst_n`` rises, or after ``hresetn`` rises if a fabric
reset ends later. A frame therefore never starts with a stale length.

``rst_n`` must stay low for at least 8 ``clk`` cycles. That covers the two
synchronizer stages, the two registers on the way to an engine's logic and
one cycle of reset in every flop.

7.3 Fabric reset
----------------

``hresetn`` is active low and is deasserted by the system in step with
``hclk``, as AHB-Lite requires. It has no synchronizer, so the slave accepts
an address phase in the first cycle after the reset ends. While it is low
``ahb_readyout`` is forced high without waiting for an edge. A fabric reset
alone returns CONTROL to its reset value, which the decoder adopts at its next
frame start, and clears the status copies until the next snapshot. It does
not disturb decoding. It restarts both handshakes, but the decoder keeps
the frame length that it holds until the next word crosses, so the intake
goes on taking beats. ``hresetn`` must stay low for at least 2 ``hclk``
cycles.

7.4 Test
--------

``test_mode`` enables every clock gate and bypasses the decoder reset
synchronizer. Outside test, every clock gate also opens while the reset of
its clock domain is asserted, so every flop behind a gate sees the edges
that clear it. ``scan_en`` selects the scan path of every scan flop. The tile
has 20 scan chains, four in each engine and four in the spine, each on one
clock.

8. Ports and registers
======================

The ports of both levels, their timing and the registers are specified in
the interface description of the tile, which also gives the outcome wherever
two requests can meet on one address or resource.

FAILED_FRAMES at 0x020 counts the completed frames whose failed-check count
is not zero. Release 1.0 does not have it and answers 0x020 with the ERROR
response. Release 1.1 added it as an ECO on the routed tile of release 1.0,
and the RTL has held it since. The engines are the same in every release.

9. Reference model
==================

The reference model is a Python program written from this specification. It
is bit-exact on lists, decisions and failed-check counts. It encodes test
frames, adds noise, quantizes the LLRs, decodes every frame through the window
schedule of section 5 and writes the testbench's vectors. It also prints the
girth of the code and, for every list, the step and slot in which it is made
and used, including the lists that cross a step boundary.

The model orders events within a step as the hardware guarantees them. In
active slot j every position first reads its nodes of slot j, and then its
check node processes row j with the lists that row receives. Because every
write lands within 56 slots, this order gives the same reads as the hardware.

10. Size and list length
========================

L is set once, after the first synthesis and placement, to bring the placed
tile nearest the estimate of 120,000 cells. Both accepted lengths are far
above it, because every once-per-slot register of the check node and the
variable node's one-node-a-cycle pipeline cost flops that ASAP7 maps
without an enable, so L is 6, the accepted length nearest the estimate.
The planned size is therefore the measured one, about 192,000 cells
placed and about 200,000 routed, clock trees and hold buffers included.
The counts are given below. At L = 8 the tile adds the placed top of
L = 6 to four engines.

====== =================== ================= ==========================
L      Engine synthesized  Engine placed     Tile (four engines + top)
====== =================== ================= ==========================
8      42,619              44,272            about 199,700 (estimate)
6      40,168              42,327            191,930 (placed)
====== =================== ================= ==========================

The routed counts of the runs that are signed off, or nearest to it, are
listed below (Implementation runs).

=================== ============== ==============
Item                Runs E7, T3    Runs E9, T5
=================== ============== ==============
engine, routed      46,897         41,540
tile top, routed    31,624         27,632
tile, routed        219,212        193,792
=================== ============== ==============

11. Floorplan and clocking
==========================

The floorplan, power grid, clock plan and scan chains of both levels are
given in the floorplan description. The main sizes follow.

================================ ============================================
Item                             Value
================================ ============================================
engine outline                   129.6 x 172.8 um (1.33:1)
engine core sizing               (1.06 x placed cell area + 4,254 um2) / 0.52
engine macros                    two columns at MY on the west edge
engine signal pins               east edge, M4, 0.288 um pitch
tile outline                     350.568 x 357.48 um, spine 87.048 um
tile                             engines in the corners at R0, MX, R180, MY
channels between engines         7.56 um, wires only
pass-through bus                 even bits M5, odd bits M7, 0.192 um pitch
IR-drop budget                   1.0% in the engine, 2.0% from the tile feed
================================ ============================================

The decoder clock enters on the north edge at the spine centre. A trunk
carries it to the centre of the tile and out to the four engine clock pins
at the middle of each engine's spine-facing edge. The spine's tree is
balanced at SS to the routed engine's register arrival, the engine clock
pin's arrival plus the insertion delay read from the engine's slow timing
view, because every link hop launches on one tree and captures on the
other. The trees do not scale alike from SS to FF, so the spine's taps
come out a few ps early at FF, which the link hops' hold repair covers and
flat timing at FF checks. ``hclk`` has its own small tree in the register
region. A repeater on the spine's first row, level with the ``hclk`` pin,
takes the pin's wire across the west channel alone and drives that tree.

Inside the engine, one register tree carries the clock from the pin to
every ungated register, with no dummy loads. The tree builder gives the
clock gates and the SRAM clock pins a second tree from the pin, which is
taken apart once the tree is built. Each gate, and the last clock buffer of
each SRAM, is then fed through a buffer of its own from the register tree
net whose arrival at SS brings its branch nearest the mean arrival of the
ungated registers, so that gated and ungated registers share the trunk.
The SRAM clocks are aimed 80 ps ahead of that mean at SS because of the
macros' 50 ps hold time on their data inputs, which is a figure of the
typical-only SRAM model, so SRAM input timing at SS and FF is an estimate.
Each clock gate whose registers still arrive more than 12 ps before the
mean of all registers gets a buffer ahead of its clock pin, round by round,
until no branch is early. A late branch is not bounded by the tree, and
sign-off's setup and hold at SS and FF in both modes judge it.
