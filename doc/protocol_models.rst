.. ============================================================================
.. protocol_models.rst    Murphi models of the RFO, fill and drain protocol
.. ============================================================================

=====================================
Koto-WCB protocol models
=====================================

1. Models
=========

The ownership protocol of the block and the pipeline that reads and writes its
state are checked with two explicit-state Murphi models. Both are compiled by
rumur into C, built with ``cc -O2 -mcx16`` and run on two threads. Each model
is cut to the smallest size at which requests collide, and idle fields are
undefined so that states which differ only in dead values are merged.

The models are given in the following table.

==================  ===========================  =================================
Model               Scope                        Size
==================  ===========================  =================================
``wcb_messages.m``  RFO, credits, fill, drain,   2 buffers, 1 L2, 2 entries per
                    drain_done, recall and its   buffer, 2 lines of 2 bytes,
                    acknowledge, resets          2 credits, 3 elements per buffer
``wcb_pipeline.m``  one buffer cycle by cycle:   2 entries, 2 lanes, 2 lines,
                    lookup, allocation, split,   2 columns of 1 byte, 3 beats
                    fill stall, close, drain     per burst
                    read, drain buffer, grant
==================  ===========================  =================================

``model/murphi/run_models.sh`` builds and checks both (``make model``). It
fails on an error, a missing tool or a run longer than five minutes. With
``--variants`` it also checks the disabled variants of section 4, each of
which must fail with its counterexample.

2. Message model
================

2.1 Contents
------------

Two buffers share one L2, which keeps one owner for each line and grants a
line only when no buffer owns it. The block side follows the entry states and
transitions of the specification (section 3): allocation at the tail of a
circular queue, one RFO per entry taken oldest first when a credit is held,
an entry that waits while an older beat of its line is open, the fill of the
bytes not written, close of an owned head at any time (any of the drain
rules), copy to a two-line drain buffer, grant, drain beat and ``drain_done``
in beat order. The recall answers by the state table of section 3.3. Messages
travel in channels with any delay, and fills return in any order.

The credit counter is zero after reset, and a credit that arrives while
``rfo_active`` is low is an error. L2 sends its initial credits only after it
has seen ``rfo_active`` high, and returns one credit for each RFO that it
takes. One reset of one buffer can happen at any point of a run. It clears
the buffer and L2's side of that buffer's link together, and its accepted
elements are lost.

Core A writes line Y and then line X, core B writes X and then Y, and each
writes its second line once more, so a line can be allocated again behind its
own drain. L2 recalls a line when another buffer waits for it, from the entry
that it granted the line to, once that fill has been accepted.

2.2 Properties
--------------

The properties checked are given in the following table.

==================================  ==============================================
Property                            Checked as
==================================  ==============================================
Single owner                        No line is held by both buffers (owned or
                                    closed entry, drain buffer, beat or fill in
                                    flight), and a buffer holds only lines that
                                    L2 granted to it
Drain by the owner                  L2 writes a drain beat only for a line that it
                                    counts as owned by that buffer
No RFO from the owner               An RFO for a line that L2 counts as owned by
                                    the same buffer is an error
Fill keeps written bytes            In an owned entry, every written byte holds
                                    that buffer's value
Drained data                        Written bytes drain in program order of each
                                    byte, unwritten bytes equal memory
Unexpected messages                 A fill for an entry not in Wait, a credit
                                    before ``rfo_active``, a ``drain_done``
                                    without an open beat are errors
Deadlock freedom                    No state without a move (rumur ``stuck``),
                                    and from every state a state is reachable in
                                    which every element has drained or was lost
                                    in the reset (rumur ``liveness``)
==================================  ==============================================

2.3 Left out
------------

The model has no cycle timing, so every order of messages is allowed. It has
no write pipeline and no columns, data is one small value per byte and a line
has two bytes. L1 and L2 form one memory side, so a beat to either is written
into one memory and acknowledged in order. One recall per buffer is in flight
at a time, up to two beats await ``drain_done`` instead of eight, each buffer
holds two credits, and the saturation of the counter at 63 is not reached.
Only one reset happens in a run, and the AXI slave, configuration and BIST are
not modelled.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one rising edge of ``clk``. It takes the inputs of that edge (a
beat of up to two lanes, a fill or a recall from L2, and a grant, a
``drain_done`` or a close) and computes every register from the state before
the edge. The state holds the lane input register with its column-conflict
groups, the E1 to E2 register, the column port registers, the macro rows, the
entries with state, tag and byte-valid mask, the queue pointers, the fill
input register, the fill's one-hot entry register and column-use register,
the RFO register, the recall register, the drain buffer with
the read of each closed row, the east output register and the beats that
await ``drain_done``.

The timing is the specification's (section 2). Lookup compares every lane with
the open entries and with the earlier lanes of its group, allocates up to two
entries at the tail in lane order and updates the masks at E1. A beat with two
lanes in one column is split in lane order.

A fill is accepted at F for an entry that is in Wait before F and whose RFO L2
has sampled. No fill is accepted at F+1, where ``fill_ready`` is low. At F the
entry is registered in the one-hot register and the fill's identifier in the
fill input register. At F+1 the entry becomes owned, and the fill's used
columns are taken from the one-hot register and the entry's byte-valid mask
before the merges of F+1 and registered. At F+2 the group in the E1 to E2
register waits one cycle, with the lookup, when it has a lane in a registered
used column, and every used column is loaded into its column port register
with the identifier from the fill input register and the inverse of the mask
before the merges of F+2 as byte mask. A second fill can be accepted at that
edge. The fill is written at F+3.

An owned head closes at C, and the head whose fill was accepted at the edge
before can close at F+1, as it becomes owned. Its fill is then written at
C+2. A closed entry is copied and freed at C+1. Its row is read at the edge
after the first edge from C+2 on at which the E1 to E2 register holds no write
to the row (C+3 when no merge waits), and the line enters the drain buffer at
the edge after the read. A
grant at G0 puts the oldest line in the output register at G0+1. A recall
sampled at Q acts at Q+1, and a close of that entry at Q+1 gives way to it.
L2 can recall an entry from F+1 on, so a recall can return the entry to
Request at F+2 while its fill is still written at F+3.

Data is a label for each byte: garbage, fill data, or the latest write of one
allocation of the row (an allocation bit tells two allocations of one row
apart). A merge turns every older copy of its byte, in the pipeline, in the
column port register and in the macro, into garbage, so a drained byte that is
not the latest write shows that a write was lost, landed late or landed out of
order. A used column that the merges of F+1 have completed is loaded with an
empty byte mask. It leaves the macro byte unchanged, and it still counts as a
write of the row and of the column port.

3.2 Properties
--------------

The properties checked are given in the following table.

==========================================  =====================================
Property                                    Checked as
==========================================  =====================================
Row never read in the cycle it is written   Error at a drain read when a column
                                            port register writes that row at the
                                            same edge
Merge looked up at C lands before the read  Error at a drain read when the E1 to
                                            E2 register still holds a latest
                                            write of the closed allocation
Fill never overwrites a written byte        Error when a fill writes a byte that
                                            holds a write of the row's current
                                            allocation
Fill writes every unwritten byte            Error at F+2 when a column with an
                                            unwritten byte is not a used column
Fill loaded with its own identifier         Error at F+2 when the fill input
                                            register holds another entry than
                                            the column-use register
One write per column port and edge          Error when the fill and a lane of the
                                            group are loaded into one column port
                                            register at the same edge
Drained bytes are the last written          Every written byte of a drain beat is
(later beat and higher lane win)            the latest write of that allocation,
                                            every other byte is fill data
Drains in allocation order                  Each drain beat comes from the row
                                            after the previous one
One open entry per line                     Invariant
Queue and entry states agree                Invariant
No deadlock                                 No state in which every input leaves
                                            the state unchanged (rumur
                                            ``stuttering``)
==========================================  =====================================

3.3 Left out
------------

The two-beat skid buffer is left out: a beat enters the lane input register at
any edge at which the register is empty or its last group is looked up. The
model has one byte per column, so byte enables are always full, and data is
abstracted to labels. A used column is therefore either written whole by the
fill or, when the merges of F+1 complete it, loaded with an empty byte mask.
A column in which the fill and the merges write different bytes is not
modelled. The fill input register holds only the fill's identifier, and the
model clears it once the fill is loaded into the column ports, where the RTL
keeps it until the next fill.
Credits are always available, and the RFO register shows only the one-cycle
gap before L2 can answer. Resets, BIST, AXI and the configuration are left
out, and the drain rules are a free choice of the close input. A run is made
of bursts of three beats, and the model starts again from reset whenever it is
empty after a burst. The fill and the recall of one edge exclude each other,
and so do a grant, a ``drain_done`` and a close.

L2 sends no fill that the block would drop, so the check against Wait at F and
``FILL_ERROR`` are not exercised.

Deadlock freedom is weaker here than in the message model. A check that the
empty state is reachable from every state (rumur ``liveness``) ran past five
minutes and was removed, because the liveness pass of rumur expands every
state again for each step of distance. Deadlocks that leave some input able to
change the state are therefore not detected by this model.

4. Results
==========

The runs of ``run_models.sh --variants`` are given in the following table, made
with rumur 2025.02.02 and two threads each on a shared machine. For a failing
variant the states are those explored up to the first error, and they change
from run to run with the order in which the two threads search.

===================================================  =========  =======  ================================
Run                                                  States     Time, s  Result
===================================================  =========  =======  ================================
``wcb_messages``                                     2,239,478  122      no error
``wcb_pipeline``                                     4,555,697  248      no error
``wcb_messages``, ``RECALL`` = false                 76,525     2        deadlock
``wcb_messages``, ``RECALL_DRAIN_FIX`` = false       149,501    4        two owners of a line
``wcb_pipeline``, ``READ_AFTER_WRITES`` = false      93,814     2        row read while written
``wcb_pipeline``, ``STALL_ON_USED_COLUMNS`` = false  18,178     0        lane and fill on one column port
===================================================  =========  =======  ================================

The disabled variants are kept in the models as constants. ``RECALL`` = false
shows that the crossed allocation order of two buffers deadlocks without
recall (section 5.3). ``RECALL_DRAIN_FIX`` = false and ``READ_AFTER_WRITES`` =
false are the specification as written before the fixes of sections 5.1 and
5.2, and each gives its fault. ``STALL_ON_USED_COLUMNS`` = false holds a group
only for the columns in which the fill mask at F+2 has a set byte, while the
fill loads every column chosen at F+1 (section 5.4).

The fill stage between F+1 and F+2 makes the pipeline model the longest run.
It took 248 s, and 238 s in a second run of the same program, against the
limit of 300 s in ``run_models.sh``. Both were measured with a load average of
7 to 11 on 15 processors, so a busier machine can stop the run at the limit.

5. Findings
===========

The faults of sections 5.1 and 5.2 were found in an earlier text of the
specification. The fixes are now in the specification (sections 2.4 and 3.3)
and in the RTL, and the committed models check the fixed rules. Section 5.4
gives the check of the later change to the fill's timing.

5.1 Recall of a reused entry
----------------------------

The recall names an entry, not a line. The entry can be closed, freed and
allocated to a new line while its old line still waits in the drain buffer or
the output register. As written, the specification answers a recall of a
Request or Wait entry with ``rfo_recall_drain`` = 0, since the entry owns
nothing. L2 then takes the old line as released and grants it to the other
buffer while this buffer's beat of that line is still to come, so two buffers
hold the line and the later beat overwrites newer data.

The counterexample has core A drain line Y from entry 0 with the grant held
back, allocate entry 0 again to line X, and receive a recall of entry 0 for Y.

Fix: ``rfo_recall_drain`` = 1 also when the drain side holds a line of the
recalled entry (a closed entry, a line in the drain buffer or in the output
register). The drain buffer keeps the 6-bit entry identifier with each line
for the compare. The model checks the fixed rule (``RECALL_DRAIN_FIX`` =
true). Once the beat has left the output register, L2 has sampled it, and L2
must write every beat of a line that it has taken from a buffer before it acts
on an acknowledge with ``rfo_recall_drain`` = 0 for that line.

5.2 Drain read and the fill stall
---------------------------------

The specification reads a closed row at C+3 because the last merge, looked up
at C, is written at C+2. A fill that loads the merge's column into its column
port at C+1 holds the merge for one cycle, so the merge is written at C+3, the
edge of the read. Such a fill was accepted at C-1, or it is the head's own
fill when the head closes at F+1. The drained line misses the last merge, and
the row is read in the cycle it is written.

Fix: the read of a closed row is released at an edge from C+2 on at which the
E1 to E2 register holds no write to that row, and it takes place at the next
edge. Until it is released the freed row is not allocated again. Without a
fill stall the read stays at C+3 and the row can be allocated at the lookup
of C+2, so k = 5 of the specification (section 2.6) is unchanged. Each cycle
that the last merge waits for a fill moves the read, the drain buffer entry
and the earliest reuse of the row by one cycle. The model checks the fixed rule
(``READ_AFTER_WRITES`` = true). Reads of two closed rows can then finish out
of order, and the drain buffer still grants its oldest line first.

5.3 Decisions
-------------

The following points are not stated in the specification and were decided
for the models. They must be added to the specification or to the rules that
L2 is given.

- The crossed allocation order of two buffers (A allocates Y then X, B
  allocates X then Y, L2 grants X to A and Y to B) deadlocks without recall.
  L2 must recall a line that another buffer waits for, and the recall rules
  of section 3.3 then clear every such case in the model.
- The acknowledge of a recall is loaded at Q+1, so L2 samples it at Q+2, and
  the recalled entry's new RFO is sampled at Q+3 at the earliest. L2 must
  take an acknowledge before an RFO that it samples at the same edge. The
  block must never send the new RFO of a recalled entry before the
  acknowledge.
- A recall names the line of the latest RFO that L2 has taken with that entry
  identifier. A recall for an older line of that entry can hit the newer line,
  which the block gives up while L2 still counts it as owned.
- The block acts on a recall at Q+1, before any fill that L2 sends after Q.
  The model sends no fill to a buffer while a recall to it is open.
- When ``rst_n`` of one buffer is asserted, L2 releases every line that this
  buffer owns and drops its waiting RFOs, fills, recalls and beats.
- L2 returns a credit when it takes an RFO into its own queue, not when it
  sends the fill. Returning credits at the fill was not checked.
- ``drain_req`` counts only lines that are not granted yet, so a line between
  its grant at G0 and the output register at G0+1 takes no second grant.
- A recall and a close "at one edge" means the edge at which the recall is
  acted on (Q+1).
- ``drain_done`` from L1 and from L2 come in one order, and either means that
  later RFOs for the line return its data.

5.4 Fill columns chosen after acceptance
----------------------------------------

Only the decode of the fill identifier and the Wait check lie between the
fill pins and the one-hot entry register loaded at F (specification, section
2.3). The entry becomes owned at F+1, and at that edge the fill's used
columns are reduced from the one-hot register and the byte-valid mask before
the merges of F+1 and registered. The stall at F+2 is formed from that
register and the group register, and the used columns are loaded into the
column ports at F+2 with the inverse of the mask before the merges of F+2.
The fill is in the macros at F+3. The model finds no error with this timing.
No byte of the fill is lost, because the mask of an allocated entry only
gains bytes. A head closed at F+1 has its fill written at C+2 and its row
read at C+3 at the earliest, so the drained line holds the fill. The next
fill can be accepted at F+2 at the earliest, so the fill input register still
holds the identifier of the fill that the column ports load at that edge.

A used column has an empty fill mask when the merges of F+1 write its last
unwritten byte. The fill then loads that column with an empty byte mask, and a
group with a lane in it must wait one cycle as for any other fill. With the
stall taken from the columns of the fill mask instead
(``STALL_ON_USED_COLUMNS`` = false), two writes meet at one column port. In the
counterexample, entry 0 of line 0 has written column 0 and is in Wait. At F
the fill of entry 0 is accepted, and a beat with lanes in columns 0 and 1 of
line 0 enters the lane input register. The beat is looked up at F+1, the edge
at which column 1 is chosen as the fill's only used column. At F+2 column 1
has nothing left to fill, so the group is not held, and lane 1 and the fill
are loaded into the column port register of column 1 at the same edge.

6. Test cases
=============

Each counterexample of sections 5.1 to 5.3 is a directed test in
``tests/cases``, as given in the following table.

=========================================  =================================
File                                       Finding
=========================================  =================================
``recall_of_reused_entry.txt``             Section 5.1
``fill_stall_delays_last_merge.txt``       Section 5.2
``crossed_allocation_deadlock.txt``        Deadlock without recall (5.3)
``recalled_entry_rfo_not_before_ack.txt``  Acknowledge before the new RFO
                                           (5.3)
``recall_after_new_rfo_same_id.txt``       Recall names the latest line
                                           (5.3)
=========================================  =================================

The counterexample of section 5.4 has no directed test in ``tests/cases``.
