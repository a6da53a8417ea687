Hearst-HQS node-state bank map
==============================

This map gives each SRAM of the port slice as built: where each macro
instance sits in the netlist, which nodes it holds at which address, and the
fields of its words. It is taken from the RTL of ``hqs_slice``, whose bank
map is written in terms of ``SUBSCRIBERS`` (*S* below). All slices of the
block are built with *S* = 128, and the figures below are for that size. The
formulas hold up to *S* = 512, the most that the 256-word memories take,
except the link memories, which take at most *S* = 256 because each bucket
has a word of its own.

Taken from the RTL of the commit given in the README.

Each slice holds 24 macros. In the slice's netlist a macro instance is named
after its wrapper's path with dots (for example
``u_node_state.u_low_0.u_macro``). In the block, the six slices are the
instances ``u_slice_0`` to ``u_slice_5`` of ``hqs_top``, so slice 2's first
low macro is ``u_slice_2/u_node_state.u_low_0.u_macro``.

Node numbering
--------------

Subscriber *s* (0 to *S* - 1) owns sessions 2\ *s* and 2\ *s* + 1 (0 to
2\ *S* - 1) and belongs to group *s* / (*S* / 16). The wheel and the
``NODE`` table number the 3\ *S* nodes in one range: subscriber *s* is node
*s*, and session *t* is node *S* + *t*. A wheel entry is one bucket of one
node, numbered node x 2 + bucket (0 committed, 1 peak).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - At *S* = 128
   * - subscribers, sessions, nodes
     - 128, 256, 384
   * - subscribers a group
     - 8
   * - node index, wheel entry
     - 9 bits, 10 bits (log2 *S* + 2 and + 3)
   * - wheel entries in use
     - 768
   * - addresses used in each node-state bank and child list
     - 0 to 63
   * - addresses used in each link memory
     - 0 to 63 and 128 to 191

Node-state banks
----------------

Node state is six banks of 256 words. A bank is a low macro and a high macro
at the same address, and its link memory sits beside it. Subscriber *s* is
in bank *s*\ [0] at address *s* >> 1. Session *t* is in bank 2 + *t*\ [1:0]
at address *t* >> 2. Subscriber *s* and both of its sessions therefore share
one address in three different banks, so a decision reads all three nodes in
one cycle. A node's committed link word is at the node's address in its own
bank's link memory, and its peak link word at 128 plus that address in the
link memory of the other bank of the pair (0 and 1, 2 and 3, 4 and 5).

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Bank
     - Low and high macro (``fakeram_256x64``)
     - Link memory (``fakeram7_256x34``), committed words at *a*, peak words
       of the paired bank at 128 + *a*
     - Nodes at address *a* (0 to *S* / 2 - 1)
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
     - timestamp of the last credited refill, ticks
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

Each bucket has its own link word, written whole when the bucket is parked.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [11:0]
     - next entry in the slot's list (node x 2 + bucket). At *S* = 128 the
       entry fills bits [9:0] and bits [11:10] are 0.
   * - [15:12]
     - wake fraction, the four bits of the wake tick below the slot's
       resolution
   * - [26:16]
     - link memory [26:24] and address [23:16] of the next entry's link word
   * - [27]
     - last, the entry ends its list and bits [26:0] hold no next entry
   * - [33:28]
     - 0

Whether an entry is in a list is kept in flops in the wheel (two parked bits
a node), not in the link word.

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
     - all low macros, subscriber high macros, all link and slot memories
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
   * - [11:0]
     - list head entry, in the entry's width as in the link word
   * - [12]
     - valid, the list is not empty
   * - [33:13]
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
     - subscriber 2\ *a* at address *a* (0 to *S* / 2 - 1)
   * - ``u_decision.u_child_1.u_macro``
     - subscriber 2\ *a* + 1 at address *a*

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
   * - class backlog bits (8\ *S*)
     - 1,024
     - ``u_eligibility``
   * - open bits of the committed and peak buckets of each node (6\ *S*)
     - 768
     - ``u_eligibility``
   * - excess bits of the sessions and turn bits of the subscribers (3\ *S*)
     - 384
     - ``u_eligibility``
   * - group buckets, deficits and registers
     -
     - ``u_group_shaper``, ``u_eligibility``, ``u_slice_cfg``
