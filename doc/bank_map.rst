Hearst-HQS node-state bank map
==============================

This map gives each SRAM of the port slice: where each macro instance sits
in the netlist, which nodes it holds at which address, and the fields of its
words. It is taken from the RTL of ``hqs_slice``, whose bank map is written
in terms of ``SUBSCRIBERS`` (*S* below). All slices of the block are built
with *S* = 128. The RTL takes any *S* from 128 to 640, set in the package
``hqs_size_pkg``, and the rules below hold for every such value. At *S* =
128 they give the instances of the built slice, and the figures are for that
size unless a table gives others.

Taken from the RTL of the commit given in the README.

At *S* = 128 a slice holds 24 macros. In the slice's netlist a macro
instance is named after its wrapper's path with dots (for example
``u_node_state.u_low_0.u_macro``). In the block, the six slices are the
instances ``u_slice_0`` to ``u_slice_5`` of ``hqs_top``, so slice 2's first
low macro is ``u_slice_2/u_node_state.u_low_0.u_macro``.

Macro 0 of every bank keeps its name at every *S*. A bank that needs more
than 256 words takes deeper macros, which the RTL generates only above 128
subscribers (link memories) or 512 (node state and child lists).

.. list-table:: Macros a slice, with 3 slot macros and 1 profile macro
   :header-rows: 1
   :widths: 16 12 12 12 20 14 14

   * - *S*
     - Node state
     - Link
     - Child
     - Total (256x64, 256x34)
     - SRAM area
     - SRAM power
   * - 128
     - 12
     - 6
     - 2
     - 24 (15, 9)
     - 13,909 um2
     - 28.2 mW
   * - 129 to 256
     - 12
     - 12
     - 2
     - 30 (15, 15)
     - 16,160 um2
     - 33.0 mW
   * - 257 to 384
     - 12
     - 18
     - 2
     - 36 (15, 21)
     - 18,410 um2
     - 37.8 mW
   * - 385 to 512
     - 12
     - 24
     - 2
     - 42 (15, 27)
     - 20,660 um2
     - 42.6 mW
   * - 513 to 640
     - 24
     - 30
     - 4
     - 58 (29, 33)
     - 32,742 um2
     - 67.0 mW

The areas are those of the macros' LEF outlines (702.24 um2 a 256x64 and
375.06 um2 a 256x34 macro) and the power is that of the requirements, 1.4 mW
a 256x64 and 0.8 mW a 256x34 macro.

Node numbering
--------------

Subscriber *s* (0 to *S* - 1) owns sessions 2\ *s* and 2\ *s* + 1 (0 to
2\ *S* - 1) and belongs to group *s* / *G*, where a group holds *G* =
ceil(*S* / 16) subscribers. The wheel and the ``NODE`` table number the
3\ *S* nodes in one range: subscriber *s* is node *s*, and session *t* is
node *S* + *t*. Each bucket of a node has two wheel entries, one for each of
its link words. An entry is numbered node x 4 + bucket x 2 + word (bucket 0
committed, 1 peak, word 0 first, 1 second).

The eligibility bitmaps take whole rows of 32 subscribers, so they have *P*
= 32 x ceil(*S* / 32) lines. Lines *S* to *P* - 1 never hold a backlog bit,
and lines from 16\ *G* up belong to no group.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - *S* = 128
     - 256
     - 512
     - 640
   * - sessions, nodes
     - 256, 384
     - 512, 768
     - 1,024, 1,536
     - 1,280, 1,920
   * - subscribers a group (*G*)
     - 8
     - 16
     - 32
     - 40
   * - node index, wheel entry (clog2(3\ *S*) and two more)
     - 9, 11 bits
     - 10, 12 bits
     - 11, 13 bits
     - 11, 13 bits
   * - wheel entries in use (12\ *S*)
     - 1,536
     - 3,072
     - 6,144
     - 7,680
   * - words used in each node-state bank and child list (*P* / 2)
     - 64
     - 128
     - 256
     - 320

Node-state banks
----------------

Node state is six banks. A bank is a low macro and a high macro at the same
address, and its link memory sits beside it. Subscriber *s* is in bank
*s*\ [0] at word *a* = *s* >> 1. Session *t* is in bank 2 + *t*\ [1:0] at
word *a* = *t* >> 2. Subscriber *s* and both of its sessions therefore share
one word in three different banks, so a decision reads all three nodes in
one cycle. Word *a* sits in macro *a* >> 8 of the bank at address
*a*\ [7:0], so up to 512 subscribers a bank is one macro deep and above 512
two. Only the macro of the word is enabled, except during the sweep, which
writes every macro of a bank at once. The read data pass a mux whose select
is registered with the read, so no register stage is added.

A node's two committed link words are in its own bank's link memory, and
its two peak link words in the link memory of the other bank of the pair (0
and 1, 2 and 3, 4 and 5). Each link macro holds the words of 64 node
addresses, so word *a* sits in macro *a* >> 6 at one of four addresses.
At *S* = 128 a bank's link memory is one macro, whose 256 words are all in
use.

.. list-table:: Link words of word *a* of a bank, in link macro *a* >> 6
   :header-rows: 1
   :widths: 30 30 40

   * - Link word
     - Bank
     - Address
   * - committed bucket, word 0
     - own bank
     - *a*\ [5:0]
   * - committed bucket, word 1
     - own bank
     - 64 + *a*\ [5:0]
   * - peak bucket, word 0
     - other bank of the pair
     - 128 + *a*\ [5:0]
   * - peak bucket, word 1
     - other bank of the pair
     - 192 + *a*\ [5:0]

.. list-table:: Worked cases, as bank, macro and address
   :header-rows: 1
   :widths: 16 10 24 25 25

   * - Node
     - *S*
     - Node state
     - Committed link words
     - Peak link words
   * - subscriber 127
     - 128
     - 1, 0, 63
     - 1, 0, 63 and 127
     - 0, 0, 191 and 255
   * - subscriber 256
     - 512
     - 0, 0, 128
     - 0, 2, 0 and 64
     - 1, 2, 128 and 192
   * - subscriber 639
     - 640
     - 1, 1, 63
     - 1, 4, 63 and 127
     - 0, 4, 191 and 255
   * - session 1,279 (node 1,919)
     - 640
     - 5, 1, 63
     - 5, 4, 63 and 127
     - 4, 4, 191 and 255

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Bank
     - Low and high macro 0 (``fakeram_256x64``)
     - Link macro 0 (``fakeram7_256x34``)
     - Nodes at word *a* (0 to *P* / 2 - 1)
   * - 0
     - ``u_node_state.u_low_0.u_macro``, ``u_node_state.u_high_0.u_macro``
     - ``u_wheel.u_link_0.u_macro``
     - subscriber 2\ *a*
   * - 1
     - ``u_node_state.u_low_1.u_macro``, ``u_node_state.u_high_1.u_macro``
     - ``u_wheel.u_link_1.u_macro``
     - subscriber 2\ *a* + 1
   * - 2
     - ``u_node_state.u_low_2.u_macro``, ``u_node_state.u_high_2.u_macro``
     - ``u_wheel.u_link_2.u_macro``
     - session 4\ *a*
   * - 3
     - ``u_node_state.u_low_3.u_macro``, ``u_node_state.u_high_3.u_macro``
     - ``u_wheel.u_link_3.u_macro``
     - session 4\ *a* + 1
   * - 4
     - ``u_node_state.u_low_4.u_macro``, ``u_node_state.u_high_4.u_macro``
     - ``u_wheel.u_link_4.u_macro``
     - session 4\ *a* + 2
   * - 5
     - ``u_node_state.u_low_5.u_macro``, ``u_node_state.u_high_5.u_macro``
     - ``u_wheel.u_link_5.u_macro``
     - session 4\ *a* + 3

Deeper macro *m* of bank *b* is ``u_node_state.g_depth[m].g_bank[b].u_low.u_macro``
(and ``u_high``), and link macro *m* of bank *b* is
``u_wheel.g_link_depth[m].g_bank[b].u_link.u_macro``.

Low word
~~~~~~~~

Subscribers and sessions use the same low word. It is read and written
through ``NODE[n]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [17:0]
     - committed tokens, signed bytes
   * - [35:18]
     - peak tokens, signed bytes
   * - [59:36]
     - timestamp of the last refill or preset, ticks
   * - [63:60]
     - committed bucket's fraction of a byte, 1/16 byte units. A ``NODE``
       read returns 0 here and a ``NODE`` write sets it to 0.

High word of a subscriber (banks 0 and 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - excess deficit of subscriber *s*, signed bytes
   * - [31:16]
     - excess deficit of session 2\ *s*
   * - [47:32]
     - excess deficit of session 2\ *s* + 1
   * - [63:48]
     - 0

High word of a session (banks 2 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [13:0]
     - head length of class 0, bytes
   * - [27:14]
     - head length of class 1
   * - [41:28]
     - head length of class 2
   * - [55:42]
     - head length of class 3
   * - [63:56]
     - 0

A head length is valid only while the class's backlog bit (in flops) is set.

Link word
~~~~~~~~~

Each bucket has two link words of its own. A park takes the first one whose
entry is not listed and writes it whole.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [12:0]
     - next entry in the slot's list (node x 4 + bucket x 2 + word). At *S*
       = 128 the entry fills bits [10:0] and bits [12:11] are 0.
   * - [16:13]
     - wake fraction, the four bits of the wake tick below the slot's
       resolution
   * - [27:17]
     - link bank [27:25] and address [24:17] of the next entry's link word
   * - [28]
     - last, the entry ends its list and bits [27:0] hold no next entry
   * - [31:29]
     - link macro of the next entry's link word: 0 at 128 subscribers, bit
       [29] alone up to 256, bits [30:29] up to 512, all three above
   * - [33:32]
     - 0

Whether an entry is in a list is kept in flops in the wheel (one parked bit
an entry, four a node), not in the link word.

Who uses the banks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - User
     - Macros
     - Cycles
   * - Decision read
     - low and high of the subscriber's bank and of both sessions' banks
     - cycle 2 of the decision, one phase
   * - Decision write-back
     - subscriber low and high, session low
     - cycle 7, the other phase, five cycles after the read
   * - Event intake
     - session high (on a buffer miss a read, then the write in the next
       cycle)
     - any cycle in which no decision reads that bank's high macro
   * - ``NODE`` access
     - as a decision, through a decision slot
     - cycles 2 and 7
   * - Refresh
     - as a decision, one session and its subscriber, without a command
     - one decision slot every 65,536 cycles
   * - Park and walk
     - link memories only
     - a link write two cycles after each park's slot swap, and one read an
       entry for each of the two walkers, writes first
   * - Sweep after ``rst_n``
     - all low macros, subscriber high macros, all link and slot memories,
       every macro of a bank together
     - 256 cycles, one address a cycle, all 256 addresses

The sweep writes all low words with tokens 0, fraction 0 and the current
tick, the subscriber high words with zero deficits, and the link and slot
words with 0. It leaves the session high words as they are, since the
backlog bits that make them valid are cleared by the reset.

Wheel slots
-----------

The three resolutions have 256 slots each, 768 slot words in three macros.
Slot word *g* = 256 x level + slot (level 0 fine, 1 medium, 2 coarse) sits in
macro *g* mod 3 at address *g* / 3, so neighbouring slots of one resolution
sit in different macros.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Macro (``fakeram7_256x34``)
     - Slot words
   * - ``u_wheel.u_slot_0.u_macro``
     - *g* = 0, 3, 6 ... 765
   * - ``u_wheel.u_slot_1.u_macro``
     - *g* = 1, 4, 7 ... 766
   * - ``u_wheel.u_slot_2.u_macro``
     - *g* = 2, 5, 8 ... 767

.. list-table:: Slot word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [12:0]
     - list head entry, in the entry's width as in the link word
   * - [13]
     - valid, the list is not empty
   * - [33:14]
     - 0

A fine slot covers one tick, a medium slot 256 ticks and a coarse slot
65,536 ticks. The fine slot of tick *k* is slot *k*\ [7:0], the medium slot
*k*\ [15:8] and the coarse slot *k*\ [23:16].

Child lists
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Macro (``fakeram_256x64``)
     - Words
   * - ``u_decision.u_child_0.u_macro``
     - subscriber 2\ *a* at address *a* (0 to 255)
   * - ``u_decision.u_child_1.u_macro``
     - subscriber 2\ *a* + 1 at address *a*
   * - ``u_decision.g_child_depth[1].g_list[l].u_child.u_macro``, above 512
       subscribers
     - subscriber 2\ *a* + *l* at address *a* - 256 (*a* from 256 to 319)

The word of subscriber *s* is ``CHILD[s]``, in the format of the interface
document: the profile indexes of the subscriber and its two sessions, their
enables and excess weights, and the class weights of both sessions. A decision
reads it in cycle 1, and a ``CHILD`` access takes the same cycle of a decision
slot.

Rate profiles
-------------

``u_decision.u_profile.u_macro`` (``fakeram_256x64``) holds profile *p* at
address *p*, in the format of ``PROFILE[p]``. A decision reads the
subscriber's profile in cycle 2 and the session's in cycle 3. A ``PROFILE``
access takes cycle 2 of a decision slot.

State held in flops
-------------------

Some per-node state is kept in flops beside the memories, because it is
needed by each search or changes with each tick.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - State
     - Bits at *S* = 128
     - Unit
   * - class backlog bits (8\ *P*)
     - 1,024
     - ``u_eligibility``
   * - open bits of the committed and peak buckets of each node (6\ *P*)
     - 768
     - ``u_eligibility``
   * - excess bits of the sessions and turn bits of the subscribers (3\ *P*)
     - 384
     - ``u_eligibility``
   * - parked bits, four a node (12\ *S*)
     - 1,536
     - ``u_wheel``
   * - group buckets, deficits and registers
     -
     - ``u_group_shaper``, ``u_eligibility``, ``u_slice_cfg``
