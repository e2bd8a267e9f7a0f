Mutant survivors of the tile and top benches
============================================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic at each level, and every bench run is tried against each. The
sign-off runs before commit c65c1c5 left three survivors at the tile (28 of 30
and 19 of 20 caught) and seven at the top (26 of 30 and 17 of 20). We read each
one against the RTL to find out whether it changes anything at the level's
ports, and added a test where it does.

Every survivor was also run by hand. The RTL was copied to a scratch folder
and changed there, and the bench was built with Verilator as the check builds
it and run with every plusargs entry of the design file, with
``+verilator+seed+1 +verilator+rand+reset+1`` as the check passes them.
Assertions were switched off, because the check simulates a mutated netlist
that has none. Where the check mutates one instance (tile 0's weight buffer,
tile 3's result stage, weight server 0), the copy changed every instance of
the module, which is the stronger test. The round-robin pointer was changed in
dispatcher server 1 alone, as drawn, and in server 0 alone as a cross-check.

Verdicts up to commit e81d1a3
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 5 8 36 45

   * - Level
     - No.
     - Draw
     - Change
     - Verdict
   * - tile
     - 4
     - all
     - ``bias_load`` in the hidden layer becomes ``step == 0`` without
       ``issue``
     - not observable
   * - tile
     - 8
     - all
     - test enable of the output layer's clock gate tied to 0
     - not observable in ``func``, test pin only
   * - tile
     - 90
     - control
     - reset value of the hidden layer's ``step`` is 16 instead of 0
     - not observable
   * - top
     - 4
     - all
     - ``read_hold`` of the weight memory crossing loads in every cycle
       with ``acc_write`` low, not only on the answer
     - not observable
   * - top
     - 11
     - all
     - bit 0 of the round-robin pointer of dispatcher server 1 stuck at 0
     - caught by ``stream_rules`` (window-start ties) until commit 542a37f,
       by ``halves_weights`` since a493ddb
   * - top
     - 19
     - all
     - bit 207 of the status copy (``WAIT0`` bit 13) falls to 0 between
       copies
     - survives, 8,192 waiting cycles are out of reach (see Weight accesses
       during a stream)
   * - top
     - 20
     - all
     - tile 0's weight word count saturates at 14 instead of 12
     - not observable
   * - top
     - 100
     - control
     - tile 3's ``own_ready`` stuck at 1
     - not observable at the top, caught by the tile bench
   * - top
     - 101
     - control
     - bit 0 of ``check_count`` in the weight memory crossing stuck at 1
     - only a shift of ``apb_pready`` that the interface allows, caught by
       ``reset_compute`` at a493ddb
   * - top
     - 107
     - control
     - ``access_taken`` of weight server 0 inverted where it holds its value
     - caught by ``weight_reset`` since commit 542a37f, drawn as 111

Tile 4. The extra loads happen only while ``step`` is 0 and step 0 has not
issued, that is between a seed's start and its first issue. Each load puts
the biases into accumulators that the load at step 0's issue overwrites. No
add is in flight then, because the back end starts a new seed only after the
previous one has been requantized, which follows its last add. The
accumulators are read only at requantization.

Tile 8. The tile drives every gate's test enable from ``scan_en | test_mode``,
which is 0 in ``func``, the only mode in which the RTL shows anything. In
``shift`` the RTL has no chains (``scan_out`` is tied to 0 until the chains
are stitched after synthesis), so no port can see the gate. Whether the test
enable reaches every gate is the job of the scan shift simulation on the
stitched netlist.

Tile 90. ``step`` is read only while ``issuing`` is set, and every seed
begins with ``start``, which loads 0 before its first issue. Between reset
and the first start it feeds ``op_last``, which stays 0 for 16 as for 0
(the last step at 8 lanes is 19), and the selects of operand registers whose
clock is gated off.

Top 4. The ``pclk`` side copies ``read_hold`` into ``WMEM_RDATA`` only when a
read has been acknowledged. Server 0 loads ``acc_rdata`` only in the data
cycle of an access, and no access is taken between the acknowledge and that
copy, because the request must fall first. A ``read_hold`` that follows
``acc_rdata`` therefore holds the same word when it is copied. A write sets
``acc_write`` and stops the loads, and a compute reset leaves ``acc_rdata``
as it was.

Top 11. This one changes the order of window starts, which the interface
fixes (section Meeting requests): the starts go round-robin over a server's
four tiles. With bit 0 stuck, the pointer stays on tile 4 or 6 after that
tile starts, so it wins a tie with the next tile. No run made two
tiles of one server ready in the same cycle, so the bench never saw it. The
new test is described below.

Top 19. Between two copies from the ``clk`` side, bit 13 of ``WAIT0`` reads 0.
The bit is set only after 8,192 waiting cycles at server 0. Up to commit
e81d1a3 no run had a single one, because two requests of one server came at
least 13 cycles apart and an access held back only a grant at a burst's last
word. Since commit 542a37f an access holds back every grant while it waits for
the bursts of both servers to end, so requests do wait, and the ``contention``
run counts a few hundred waiting cycles. That is still far from 8,192, so the
mutant survives. The rate and the length that the bit would need are in the
section Weight accesses during a stream.

Top 20. Every burst is exactly 12 words and answers the tile's own request,
which follows the start that clears the count. The tile takes its next seed
only after requantization, which needs all 12 words, so the count never
passes 12 and a limit of 12 or 14 behaves the same. A compute reset reaches
the servers two cycles before the tiles, so no word of a cut burst arrives
after a tile's reset.

Top 100. A tile's queue holds a second own result only if results from the
east fill the chain for the whole time between two of its own results, which
is at least one window of 70 cycles. Tiles 4 to 7 hold at most three results
each (two queued, one in the back end), so they can fill the chain for about
12 cycles. ``own_ready`` is therefore always 1 at the top. The tile bench
drives ``res_in_valid`` freely, and the same change made by hand in the tile
fails ``test=chain +seed=3`` and ``test=chain +seed=7 +cases=mixed``.

Top 101. The ``clk`` side waits four cycles after taking a weight access
before it starts it, and drops the copy if ``presetn`` shows meanwhile. The
mutant waits two. A copy can be stale only if the ``pclk`` reset synchronizer
had already fallen before the edge that cleared the registers, and the
two-flop synchronizer then shows it within two ``clk`` edges of the take, so
both versions drop the same copies in simulation. What remains is that the
access ends two ``clk`` cycles sooner, which can bring ``apb_pready`` of a
``WMEM_CMD`` write one ``pclk`` cycle earlier. The interface gives that time
as about 4 ``pclk`` cycles, so no test written from it can tell the two
apart. The two spare cycles are margin for a synchronizer that resolves late,
which RTL simulation does not model.

Top 107. The mutation inverts the hold input of ``access_taken`` in server 0,
so the flag toggles in every cycle of an access in which server 0 does not
take it. The earlier hand runs read it as a flag that never sets, and that
version survived. Since commit 542a37f both servers must do an access in the
same cycle. With the flag toggling, server 0 drops the access in every second
cycle and grants bursts then, so it can do the access in another cycle than
server 1, and a compute reset in between leaves the two SRAMs different. The
``weight_reset`` run catches it (drawn as 111, section Weight accesses during a
stream).

Window-start ties
-----------------

The ``stream_rules`` run now ends with a sweep over 13 offsets. In each step a
tile k starts a window with a second seed of its own queued behind it. The
first seed of the next tile of the same server (k+1, or the lowest for the
highest) is sent a set number of cycles after the event's last beat, from 63
to 75. Both servers run a pair in every step, and each of the eight tiles is k
once per offset, so the sweep streams 52 events. All seeds sit at local column
7, so none can move to a neighbour.

At one offset, k's second window and the other tile's first window become
ready in the same cycle. Round-robin then starts the other tile, because k
started last. So for every tile the other tile's result comes first up to
that offset, and its own from there on, and the offset is the same for all
eight tiles. The bench checks this and does not need to know the offset. With the RTL as it is::

    ties: tile 0 ooooooTTTTTTT over offsets 63 to 75 (o: the other tile first, T: tile 0)
    ...
    ties: tile 7 ooooooTTTTTTT over offsets 63 to 75 (o: the other tile first, T: tile 7)

and with bit 0 of server 1's pointer stuck at 0::

    ties: tile 4 oooooTTTTTTTT over offsets 63 to 75 (o: the other tile first, T: tile 4)
    ties: tile 6 oooooTTTTTTTT over offsets 63 to 75 (o: the other tile first, T: tile 6)
    ERROR at 58637.404 ns (cycle 65736): ties: tiles 0 to 7 go first from offsets 69 69 69 69 68 69 68 69

The same change in server 0 moves tiles 0 and 2 instead. The tie falls at
offset 69, six offsets from either end of the sweep. A change of the reader or
dispatcher timing by more than six cycles moves it out, and the run then
fails and says which tiles never changed order. The run's wall time went from
0.46 s to 1.0 to 1.3 s in the re-runs, and the other runs are unchanged.

Re-run
------

Both levels were run again after commit c65c1c5. The draw is fixed
by the configuration and taken from each expression's own text, so it stays
where the RTL is unchanged. The tile's sources did not change, and the same
three survivors came back::

    taskset -c 13,14 signoff run signoff/eid_tile.toml --only bench,mutants -j 2 --out build/mutants_work/tile
    PASS  bench        15 of 15 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 151 s
    SIGNOFF PARTIAL eid_tile (not signed off): 2 passed

The dispatcher was rewritten while the top ran (pair queues and binding at
the take, commit 623bbf2, then the start spacing and the closing rule), so the
top was run at two commits, each time with every source and test file as
committed there::

    taskset -c 13,14 signoff run signoff/eid_top.toml --only bench,mutants -j 2 --out build/mutants_work/top

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before c65c1c5
     - Re-run
     - Commit of the re-run
   * - tile
     - all
     - 28 of 30
     - 28 of 30
     - c65c1c5
   * - tile
     - control
     - 19 of 20
     - 19 of 20
     - c65c1c5
   * - top
     - all
     - 26 of 30
     - 27 of 30
     - 2ba9843
   * - top
     - control
     - 17 of 20
     - 15 of 20
     - 2ba9843
   * - top
     - all
     - 26 of 30
     - 26 of 30
     - e81d1a3
   * - top
     - control
     - 17 of 20
     - 15 of 20
     - e81d1a3

At both commits mutant 11 is drawn again and caught by ``stream_rules``::

    11,all,caught,test=stream_rules,"rtl/eid_round_robin.sv:33: dispatch.g_server[1].arbiter.first[0] stuck at 0"

Tops 4, 19, 20, 100 and 101 survive as above (numbered 5, 19, 20, 104 and 105
now). Top 107 survives at 2ba9843 (as 111) and is not drawn at e81d1a3. The
rest of the change comes from the new dispatcher, whose text moved the draw:

- At 2ba9843 the control draw holds two new survivors in the dispatcher's
  choice between a tile's own queue and its pair queues: ``low_older`` of
  tile 4 with its half compare inverted, and ``high_older`` of tile 0 with
  its half compare stuck at 1.
- At e81d1a3 the same two survive, and the all draw holds a third in the
  dispatcher (a constant of ``server_waiting`` inverted, in the logic of
  ``gap_count``), which takes it back to 26 of 30. The control draw also lists
  ``!acc_write`` stuck at 1 in weight server 0's ``port_access_read``. The
  earlier runs proved that one equivalent, and here the proof did not finish.

We did not examine the three dispatcher survivors. They belong to the
rewrite, which was still going on, and commit 4ada488 has changed the
dispatcher's text again since, so the draw may move once more. Both draws
pass the bars (85% and 70%). A first top run read a working copy of the
dispatcher in the middle of an edit and was discarded (it gave 25 of 30).
The bench at 45530c7 still passes ``stream_rules`` with the tie at offset 69,
and still catches mutant 11 by hand.

Not checked
-----------

The verdicts "not observable" rest on reading the RTL and on the hand runs,
in which every one of them survived. None was proved. The weight servers'
round-robin among tile requests and their waiting-cycle counters are never
exercised at the top, since no run makes two weight requests of one server
meet, so mutants there can only be caught when they disturb an idle server.

Dispatcher survivors at d2e9c66
-------------------------------

At e81d1a3 four survivors were left unexamined: 27 in the all draw (a
constant in the logic of ``gap_count``) and 91, 93 and 99 in the control draw
(``low_older`` of tile 4, weight server 0's ``!acc_write`` and ``high_older``
of tile 0). The dispatcher then changed once more (commit 4ada488, queue slots
in one flat vector), so we ran the top's check again at d2e9c66.

The check at d2e9c66
~~~~~~~~~~~~~~~~~~~~

The check stopped before it tried a single mutant::

    taskset -c 13,14 signoff run signoff/eid_top.toml --only bench,mutants -j 2 --out build/mutants_work2/top
    PASS  bench        13 of 13 items passed, 181 s
    ERROR mutants      0 of 1 items passed, 190 s
            error run: with no mutant on, run test=workload of eid_top_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 30013.347 ns (cycle 33647): result 02e5e54d from tile 1 for seed 14d, expected 0017814d from tile 5; ...
    SIGNOFF FAIL eid_top (not signed off): 1 passed; failed: mutants; ...

All nine runs fail on that netlist, not only ``workload``, while the same runs
pass on the RTL. The check simulates the design as Yosys reads it, written
back as word-level Verilog and built with Verilator. Yosys reads the slot write
``slot[WIDTH*write_index +: WIDTH] <= WIDTH'(entry)`` as the entry shifted up
by ``WIDTH*write_index``, and its Verilog writer gives that shift as a
part-select that starts below bit 0 of the entry (``entry[$signed(-offset) +:
168]`` in a tile queue). Verilator returns zeros for such a part-select, so in
this simulation every entry written to a slot other than 0 reads as zero. The
packed array of slots at e81d1a3 is written out differently and simulates
correctly.

To confirm this, we ran the dispatcher alone against its Yosys reading (the
same passes as the check) for 200,000 cycles of random records, halves,
``tile_ready`` and first reads, and counted the cycles in which an output
differs:

======================================== =========== ========= ===========
Dispatcher netlist                        start_info  start     cnt_seeds
======================================== =========== ========= ===========
d2e9c66, word-level Verilog               16,322      1,205     197,373
e81d1a3, word-level Verilog               0           0         0
d2e9c66, mapped to gates by Yosys synth   0           0         0
======================================== =========== ========= ===========

``start_info`` is counted only in cycles with a start. The other outputs of
the d2e9c66 netlist differ as well. The mapped netlist agrees, so what
synthesis builds is right, and it is the check's own simulation that fails.
The check still fails, and with it the top's function run of CI, which
includes ``mutants``. A cure needs either a dispatcher text whose slot writes
build no shifted entry (for example a write of each slot under a compare of
``write_index`` with its constant index) or an open item for the tool's limit.
Neither is made here, because both touch the RTL or the sign-off
configuration.

The draw
~~~~~~~~

Since the check wrote no ``mutants.csv``, we read the draw from the mutated
netlist that it leaves, and compared its mutation points, in order of number,
with those of the e81d1a3 run. They agree except for three new candidates,
which move the later ones up by one. In the all draw, 26 is new, and 27 to 31
are e81d1a3's 26 to 30, so the ``gap_count`` constant is now 28. In the control
draw, 90 and 107 are new, e81d1a3's 90 to 105 are now 91 to 106, and its 106
to 108 are 108 to 110. Its 109 and 110, both caught before, fall out. We
traced the new candidates through the netlist:

- 26 sets bit 31 of the negative slot offset (minus 26 times ``write_index``)
  in the write of pair queue 10, between tiles 2 and 3, to 0.
- 90 inverts the half bit of tile queue 1's next head key where it is read from
  the slot, that is in every cycle without a pop and without a bypass.
- 107 inverts bit 75 of tile queue 0's write mask, which is bit 12 (column
  bit 0) of slot 3.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 7 8 36 42

   * - No. at d2e9c66
     - No. at e81d1a3
     - Draw
     - Change
     - Verdict
   * - 26
     - new
     - all
     - writes to slots 1 to 3 of pair queue 10 fall out of range
     - caught by the stand-in (``workload`` and five other runs)
   * - 28
     - 27
     - all
     - server 0's ``gap_count`` loads 14 at every grant
     - not observable
   * - 90
     - new
     - control
     - tile 1 sees its own head entry in the other half
     - caught by ``halves_weights`` (own seeds first), missed before
   * - 92
     - 91
     - control
     - tile 4's ``low_older`` with its half compare inverted
     - caught by ``halves_weights`` (own seeds first), missed before
   * - 94
     - 93
     - control
     - weight server 0 loads ``acc_rdata`` after a write access too
     - not observable
   * - 100
     - 99
     - control
     - tile 0's ``high_older`` with its half compare stuck at 1
     - caught by ``halves_weights`` (own seeds first), missed before
   * - 107
     - new
     - control
     - slot 3 of tile queue 0 keeps column bit 0 on its own writes and takes
       an undefined bit on writes to other slots
     - caught by the stand-ins (``workload`` and two to five other runs)

The hand runs were made as for the earlier survivors, on RTL copies at
d2e9c66 with the bench of c21e429, and for 90, 92 and 100 also with that of
d2e9c66, in which all three survive. Mutant 28 was made in
server 0 as drawn and 94 in both weight servers. Candidates 26 and 107 exist
only in the shift logic of the netlist, so we ran stand-ins of them. In the
stand-in of 26, pair queue 10 writes zeros to slots 1 to 3. The stand-in of
107 keeps bit 75 on writes to slot 3 and writes 0, and in a second build 1,
to it on writes to the other slots. Without a mutant all nine runs pass with
both benches.

Mutant 28. A grant closes the server until that window's first read, because
``server_waiting`` rises, and ``server_open`` stays low while it is set,
whatever ``gap_count`` holds. The wait ends only on a first read, which loads
14 in the RTL and in the mutant alike, and a compute reset clears both
registers. ``gap_count`` is read nowhere else, so every grant comes in the same
cycle. It survived all nine runs.

Mutant 94. ``acc_rdata`` is read only by the crossing's ``read_hold``, which
loads it on the answer of a read. Every read loads ``acc_rdata`` from its own
SRAM word in the cycle in which ``acc_done`` rises, before that answer, and
``acc_write`` holds from the take to the answer. A word left in ``acc_rdata``
by a write is therefore never copied. Earlier runs proved this mutant
equivalent, and at e81d1a3 the proof did not finish. It survived all nine
runs.

Mutants 90, 92 and 100. They change only which entry a tile takes. The same
seeds are computed, each by a tile that may compute it, so results and
counters stay the same. A tile's results come out in the order of its takes,
though, and the specification (section Seeds) fixes that order: the older
half first, and within one event the tile's own entries before pair entries.
With 92, tile 4 takes a pair entry ahead of its own entries when both belong
to the older half, and no longer takes a pair entry of the older half ahead of
an own entry of the newer one. With 100, tile 0
takes a pair entry of the older half ahead of its own entries of the same
event. With 90, tile 1 compares a wrong half for its own head and also takes
the pair entry first. The bench checked the older-half rule for tile 2 only,
and the rule within one event not at all.

Candidates 26 and 107. Both lose queue data. In 26 a pair seed at phi 27 or 28
that lands in slots 1 to 3 is read back with a wrong event, ``seed_id`` and
column. In 107 a seed of tile 0 in slot 3 can come back with the wrong column.
Any run with enough seeds shows it. Both sit in the shift logic that the
check's simulation gets wrong, and they will move or disappear with any
rewrite of the slot writes.

Own seeds before pair seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher cases of ``halves_weights`` now end with one more event (commit
c21e429). Every tile gets three own seeds, and one pair seed follows at each of
the seven tile boundaries, all sent after the event's stream and behind the
own seeds. Records reach the queues in the order sent, so a tile that takes a
pair seed has none of its own left to come. The bench checks that no tile
computes an own seed after a pair seed of that event. Each pair seed goes to a
different tile, and tile 3 takes none::

    own first: tile 0 computed 3 own and 1 pair seeds
    own first: tile 1 computed 3 own and 1 pair seeds
    own first: tile 2 computed 3 own and 1 pair seeds
    own first: tile 3 computed 3 own and 0 pair seeds
    own first: tile 4 computed 3 own and 1 pair seeds
    ...

and with tile 4's ``low_older`` inverted::

    ERROR at 59658.744 ns (cycle 66881): own first: tile 4 computed a pair seed before its own seeds

The run grows from 66,721 to 67,674 cycles, and no other run changes.

Re-runs
~~~~~~~

The check failed in the same way at c21e429, with the new test in::

    taskset -c 13,14 signoff run signoff/eid_top.toml --only bench,mutants -j 2 --out build/mutants_work2/top_final
    PASS  bench        13 of 13 items passed, 177 s
    ERROR mutants      0 of 1 items passed, 182 s
    SIGNOFF FAIL eid_top (not signed off): 1 passed; failed: mutants; ...

To see the new test under the check itself, we also ran it on a copy of the
tree of c21e429 whose dispatcher is that of e81d1a3. Commit 4ada488 records
the two dispatchers as equivalent under Yosys ``equiv_induct``. The command
was the same, with ``--out build/top`` in the copy. This gives the draw of
e81d1a3 with the bench of c21e429:

======= ======= ========================== ========== ====================
Level   Draw    RTL and bench               Caught     Survivors
======= ======= ========================== ========== ====================
top     all     e81d1a3                     26 of 30   5, 19, 20, 27
top     control e81d1a3                     15 of 20   91, 93, 99, 104, 105
top     all     e81d1a3 RTL, c21e429 bench  26 of 30   5, 19, 20, 27
top     control e81d1a3 RTL, c21e429 bench  17 of 20   93, 104, 105
top     both    d2e9c66, c21e429            none       check fails
======= ======= ========================== ========== ====================

Mutants 91 and 99 are now caught by ``halves_weights``. Mutant 93 survived
again, with its proof undecided, and the two proven mutants of e81d1a3 (26 in
the reciprocal, 101 in the output layer) were proven again.

Not checked at d2e9c66
~~~~~~~~~~~~~~~~~~~~~~

The check has given no figure for d2e9c66 or later. The draw there was read
from the netlist and not from the check's list, and its verdicts come from
hand runs, for 26 and 107 of stand-ins. Mutants 28 and 94 are not observable
by our reading and survived every hand run, but neither was proved. The
older-half rule is still checked for tile 2 only.

At commit ab964b1
~~~~~~~~~~~~~~~~~

Commit ab964b1 writes and reads the dispatcher's slots by comparing constant
indices, proven equivalent to the two-dimensional module of e81d1a3, and the
check runs again::

    taskset -c 12-14 signoff run signoff/eid_top.toml --only design,bench,mutants -j 3 --out build/disp_check/top
    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        13 of 13 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 796 s

======= ======= ========== =======================================
Level   Draw    Caught     Survivors
======= ======= ========== =======================================
top     all     26 of 30   5, 19, 20, 27
top     control 18 of 20   105, 106
======= ======= ========== =======================================

Every survivor is one of those read above. Mutants 5 (``read_hold``), 20
(the weight buffer's word count seen from the top), 27 (``gap_count``), 105
(``own_ready`` of tile 3) and 106 (``check_count``) cannot change what the
ports show, for the reasons given in the sections above. Mutant 19, bit 13
of ``WAIT0``, is observable but stays a miss, because no run makes weight
requests wait at all. The section Weight accesses during a stream below
explains why they cannot wait.

Weight accesses during a stream
-------------------------------

Tops 19 and 107 survived because no run made a weight request wait, so the
top testbench got a run that tries, ``contention``. It streams 32 events back
to back with 1,792 seeds at the showers of the event pool, about 7 per tile,
in eta bins 0 and 1 (weight bins 0 to 7). While the stream runs, the script
goes round the words of those bins, word 0 of every bin first. For each word
it loads ``WMEM_ADDR`` and ``WMEM_WDATA`` with the word's own value, writes and
reads it four times each with ``WMEM_CMD``, checks what the last read returns,
and reads ``WAIT0`` and ``WAIT1``. Once the last result is in, every result
has been checked against the model, and the counters and ``WAIT0`` and
``WAIT1`` are read once more. A write goes to both weight SRAMs, so a word of
SRAM 1 spoiled by a write would show in the discriminants of tiles 4 to 7,
while a read checks SRAM 0 directly::

    weight traffic: 208 accesses to 26 words in 21575 cycles
    weight traffic: WMEM_CMD wait states (count:accesses) 3:10 4:92 5:98 6:8
    WAIT0 = 0, WAIT1 = 0
    CNT_RESULTS = 1792
    BENCH PASS

The run lasts 38,829 ``clk`` cycles (34.6 us) and took 0.54 s in the
sign-off bench check (``--only design,bench``, both PASS with the ten runs).
The wait states of the ``WMEM_CMD`` writes show at the ports that accesses
meet bursts, since one that waits for the end of a burst can take a ``pclk``
cycle more.

The expected count
~~~~~~~~~~~~~~~~~~

The testbench cannot see the weight requests. They run between the tiles and
the servers inside the design, and a bench of the sign-off check may not reach
inside the design. The expected count therefore comes from the specification.
Two requests of one server are at least 13 cycles apart (section Capacity) and
a burst takes 12, so every request is registered in a cycle without a burst
and granted at once. An access waits only for a burst and goes into the SRAM
ahead of the next burst, so it can delay only a grant that was already waiting
for that burst to end (interface, section Meeting requests). Both counters
must read 0, and the run checks that after each of the 26 words and at the
end.

To test this reasoning, a copy of the bench outside the repository watched
the requests at the servers' ports and ran a model of the arbitration written
from the specification: registered requests, round-robin grants, 12-word
bursts, and an access between bursts ahead of the next grant. On the
``contention`` run:

====== ======== ============== ============== ============= ===== ========
Server Requests Shortest gap   Accesses that  Requests      Model ``WAIT``
                (cycles)       met a burst    pending in a
                                              burst
====== ======== ============== ============== ============= ===== ========
0      916      13 (3 times)   89 of 208      0             0     0
1      876      15 (15 times)  86 of 208      0             0     0
====== ======== ============== ============== ============= ===== ========

We then tried to bring requests closer in 48 more runs of that copy, with
random plans: every seed of an event on the tiles of one server, 6 to 12 seeds
on every tile, seeds at random phi, streams with random gaps in ``cs_valid``,
and seeds sent from 0 to 260 beats into their event. Over 32,086 requests the
shortest gap was 13 cycles at both servers, and no request was ever pending
during a burst.

The waiting-cycle rate is therefore 0, per simulated cycle and per second, and
bit 13 of ``WAIT0`` is reached at no length. The run's length is set by the
testbench's scoreboard of 2,048 results and kept short, because the sign-off
check repeats every run for each mutant and netlist. A longer run would add
accesses but no wait.

To see that the check would catch waits, we built a copy of the RTL in which
a pending access holds back every grant, which the interface's rule for an
access that meets a burst does not allow. The same run then fails::

    ERROR at 16899.300 ns (cycle 18945): APB read of 098 gave 00000001, expected 00000000 (mask ffffffff)
    WAIT0 = 13, WAIT1 = 8
    BENCH FAIL

At 13 waits in a run of about 38,800 cycles, bit 13 would need some 24 million
cycles there, about 6 minutes of this simulation. The RTL grants in the cycle
in which it takes the access, so this does not arise.

The two mutants
~~~~~~~~~~~~~~~

The mutants were written from the check's own list. Top 19 is
``pclk_status[207] stuck at 0 in 'pclk_status <= snapshot;'`` at the hold
input of the copy's multiplexer, as drawn in the release run at 55f8512. Top
107 is ``access_taken inverted in 'access_taken <= 1'b1;'``, as drawn in the
earlier runs, so the access is marked as not taken. Each was made in a copy of
the RTL, and every run was repeated as in the hand runs above, with
``+verilator+seed+1 +verilator+rand+reset+1`` and assertions off:

======================================= ============== ====================
RTL copy                                ``contention`` The other nine runs
======================================= ============== ====================
unchanged                               pass           pass
top 19                                  pass           pass
top 107 in weight server 0, as drawn    pass           pass
top 107 in both weight servers          pass           pass
======================================= ============== ====================

Neither mutant was caught on that RTL. The repair of commit 542a37f changed
both verdicts, as the last part of this section shows.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

Every word is rewritten with its own value, so a write that lands on the
wrong word, or in one SRAM only, goes unseen when the data there is the same.
The expected count of 0 rests on the spacing bound, which was swept and
simulated but not proved, and the requests themselves were watched only in
the copy of the bench. The round-robin among tile requests and the
waiting-cycle counters are still not exercised at the top.

After the weight-access repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since commit 542a37f a weight access is done at both servers in one cycle,
the first in which neither is in a burst, and no burst is granted while it
waits. Requests now wait whenever an access meets them, and the interface
says that ``WAIT0`` and ``WAIT1`` stay 0 only without weight accesses. The
``contention`` run's checks for 0 during the weight traffic failed on the
repaired RTL (``APB read of 098 gave 00000002, expected 00000000``), so they
now check that neither counter falls. The run also got two passes of waiting
rounds after the traffic:

- Ten rounds without any weight access. Each round's event has one seed on
  tile 0 and one on tile 1, and 2 to 20 cycles after its last beat 9 to 12
  one-beat events, each cut by the next ``cs_sof``, write window SRAM 0 in
  every cycle. That holds tile 0's window read and brings the two requests of
  server 0 together. Neither counter may rise.
- Ten rounds in which every tile reads two windows while one weight word is
  written and read back to back with its own value, from 0 to 55 cycles after
  the event's first beat until its results are in.

============================= ====================== ================ ============
RTL                           Cut-event rounds,      Crowded rounds,  Traffic,
                              ``WAIT0`` rise          ``WAIT0/WAIT1``  ``WAIT0/WAIT1``
============================= ====================== ================ ============
before 542a37f                0, 11, 11, 11, 5, 5,   0 / 0            0 / 0
                              7, 5, 1, 1
542a37f                       0 in every round       134 / 188        421 / 366
============================= ====================== ================ ============

Before the repair the run fails with ``waiting round 1: requests waited
without a weight access`` and eight more such lines. At 542a37f it passes in
57,015 cycles (1.5 s, was 0.54 s).

The bench keeps no count of its own. The requests and bursts run between the
tiles and the servers, and the sign-off check forbids a bench to reach inside
the design, whose mutant and gate simulations are flattened anyway. We
therefore watched the tile ports in a copy of the bench outside the
repository. A request that does not wait gets the first word of its burst 6
cycles after ``wgt_req`` (specification, section Top), the shortest seen, so
each further cycle is one waiting cycle of its server. This count equalled
``WAIT0`` and ``WAIT1`` at all 92 reads of the registers in ``contention``.

The check ran at 542a37f with the bench of this change, twelve runs::

    signoff run signoff/eid_top.toml --only mutants -j 4
    PASS  mutants      2 of 2 items passed, 609 s

======= ========== ==========================
Draw    Caught     Survivors
======= ========== ==========================
all     26 of 30   5, 11, 19, 20
control 19 of 20   104
======= ========== ==========================

Top 19 is drawn as 19 again and survives. Top 107 is drawn as 111 and caught
by ``weight_reset``, whose compute reset falls between server 1's write and
server 0's (``weight reset: word 0000003b of image 0 in SRAM 0, of image 0 at
tile 1 (server 0) and of image 1 at tile 6 (server 1)``). The same mutants
were made by hand in copies of the RTL and run as above, with the watching
copy of the bench:

=================================== ================ =========== ================
RTL copy                            ``weight_reset`` Other runs  Traffic,
                                                                 ``WAIT0/WAIT1``
=================================== ================ =========== ================
unchanged                           pass             pass        421 / 366
111 in server 0, as drawn           fail, 1 split    pass        90 / 1,307
flag that never sets, server 0      pass             pass        853 / 366
flag that never sets, both servers  pass             pass        853 / 718
19                                  pass             pass        421 / 366
=================================== ================ =========== ================

The flag that never sets keeps server 0's grants back for about 3 more cycles
at every access, so ``WAIT0`` doubles, but the count at the tile ports rises
with it and still equals the register at every read, because those cycles are
really waited. Only a count of what an access may hold back would see it, and
that needs the access's timing inside the servers.

Bit 13 of ``WAIT0`` needs 8,192 waiting cycles at server 0 since the last
``rst_n``. The weight traffic of ``contention`` gives one per 50 cycles (421 in
21,160), and the crowded rounds 13 a round of about 1,150 cycles. The bit
would need about 410,000 cycles of that traffic, or some 610 crowded rounds
(700,000 cycles), 7 to 12 times the whole run, which the check repeats for
every mutant and netlist. So 19 stays a survivor.

The count at the tile ports and the hand mutants exist only in the copy of the
bench and were not run by the check. Mutant 11 (the round-robin pointer of
dispatcher server 1) survived this check, although ``stream_rules`` caught it
before the repair. The section At commit a493ddb explains why.

At commit a493ddb
-----------------

The check of the RTL of commit 7cfc708 with its own bench gave::

    signoff run signoff/eid_top.toml --only mutants -j 4
    PASS  mutants      2 of 2 items passed, 634 s

Commit a493ddb then changed the dispatcher's event list. Its mutation points
are the same, and only the line numbers in the dispatcher moved, so the draw
keeps its numbers. In the working tree the check stopped before the first
mutant, because ``stream_rules`` held unfinished cases that fail on the
netlist without a mutant (``stream holds: the longest lasted 1 cycles,
expected 2 to 8``). We therefore ran it on a copy of the tree of a493ddb with
the new ``halves_weights`` vectors below::

    signoff run signoff/eid_top.toml --only mutants -j 4 --out ...
    PASS  mutants      2 of 2 items passed, 585 s
    signoff run signoff/eid_top.toml --only bench -j 4 --out ...
    PASS  bench        16 of 16 items passed, 35 s

Once those cases passed, the working tree at ad77a6c (RTL of a493ddb) gave
the same verdicts::

    signoff run signoff/eid_top.toml --only mutants -j 4 --out ...
    PASS  mutants      2 of 2 items passed, 628 s

======= ======= ========================= ========== ======================
Draw    RTL     Bench                     Caught     Survivors
======= ======= ========================= ========== ======================
all     7cfc708 7cfc708                   26 of 30   5, 11, 19, 20
control 7cfc708 7cfc708                   18 of 20   92, 104
all     a493ddb a493ddb, new vectors      27 of 30   5, 19, 20
control a493ddb a493ddb, new vectors      18 of 20   92, 104
======= ======= ========================= ========== ======================

Mutants 26 (reciprocal) and 101 (output layer) were proved equivalent in
every run. With the vectors of a493ddb, mutant 11 also survives every run on
the netlist of a493ddb. The survivors and where each is read:

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 46

   * - No.
     - Draw
     - Change
     - Verdict
   * - 5
     - all
     - ``read_hold`` loads in every cycle with ``acc_write`` low
     - not observable (Top 4)
   * - 11
     - all
     - bit 0 of dispatcher server 1's window-start pointer stuck at 0
     - caught by ``halves_weights`` (Round-robin order of window starts)
   * - 19
     - all
     - ``WAIT0`` bit 13 falls to 0 between copies
     - observable but out of reach (After the weight-access repair)
   * - 20
     - all
     - tile 0's weight word count saturates at 14 instead of 12
     - not observable (Top 20)
   * - 92
     - control
     - weight server 0 loads ``acc_rdata`` on a write access too
     - not observable, proved (Mutant 92)
   * - 104
     - control
     - tile 3's ``own_ready`` stuck at 1
     - not observable at the top, caught by the tile bench (Top 100)

Round-robin order of window starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep of ``stream_rules`` (section Window-start ties) still changes order
at offset 69, but since commit 542a37f it gives the same orders with mutant
11. Tile k's second window waits in its reader, and a start held there begins
in the cycle after the current window's last read, whether it was granted at
the tie or a cycle later. An idle reader reads 2 cycles after its grant. When
the other tile wins the tie, as it must, it reads a cycle ahead of tile k.
When it loses, both read from the same cycle and ask for the end grant
together, and the end arbiter, whose last grant went to tile k's first
window, puts the other tile first anyway.

So the results show the order of two starts only where the end arbiter
favours the tile that must lose the tie. The dispatcher cases of
``halves_weights`` now end with a sweep that sets this up. On each server four
tiles take the roles lead, late, k and other, all seeds at local column 7:

- The lead tile and the late tile start one after the other, and the late
  tile has a second seed queued. Its first window ends 12 cycles behind the
  lead tile's, so its second window, held in the reader, reads after tile k's
  first.
- Tile k gets two seeds 77 cycles later. It starts last and ends before the
  late tile's second window, so the end arbiter then puts tile k ahead of the
  other tile.
- The other tile's only seed follows tile k's seeds by 64 to 76 cycles.

At one offset tile k's second window and the other tile's first become ready
in the same cycle. The other tile wins, reads a cycle ahead and comes out
first. One offset later it is granted a cycle after tile k, reads together
with tile k's second window and comes out second. The roles rotate over the
four tiles, both servers run in every step (server 1 a cycle behind server 0),
and the sweep streams 52 events. The bench checks, as in ``stream_rules``,
that every tile changes order once and all at the same offset::

    ties: tile 0 ooooooTTTTTTT over offsets 64 to 76 (o: the other tile first, T: tile 0)
    ...
    ties: tile 7 ooooooTTTTTTT over offsets 64 to 76 (o: the other tile first, T: tile 7)

With bit 0 of a pointer stuck at 0, the pointer stays on tile 4 or 6 (0 or 2
in server 0) after that tile starts. Where tile k is one of these, it wins
the tie and changes order an offset early. The mutant, as the check ran it::

    ties: tile 4 oooooTTTTTTTT over offsets 64 to 76 (o: the other tile first, T: tile 4)
    ties: tile 6 oooooTTTTTTTT over offsets 64 to 76 (o: the other tile first, T: tile 6)
    ERROR at 97840.804 ns (cycle 109686): ties: tiles 0 to 7 go first from offsets 70 70 70 70 69 70 69 70

The same change in server 0 was made in a copy of the RTL of a493ddb and run
as in the hand runs above:

================================= =========================== ==================
Design                            Tiles 0 to 7 go first from  ``halves_weights``
================================= =========================== ==================
netlist, no mutant                70 for every tile           pass
netlist, mutant 11                70 70 70 70 69 70 69 70     fail
RTL copy, server 1's bit stuck    70 70 70 70 69 70 69 70     fail
RTL copy, server 0's bit stuck    69 70 69 70 70 70 70 70     fail
================================= =========================== ==================

The run grows from 67,464 to 110,468 cycles, and from 1.6 to 2.7 s in the
check. ``WAIT0`` and ``WAIT1`` still read 0 at its end. A pair seed would make
two tiles ready in one cycle without any sweep, but the interface leaves free
which of the two computes it (section Results), so the bench may not check
that.

Mutant 92
~~~~~~~~~

Weight server 0 also loads ``acc_rdata`` in the data cycle of a write, with
the old word that the SRAM returns then. This is the change read as 94 at
d2e9c66, and the reason still holds with the access at both servers. Only the
crossing's ``read_hold`` reads ``acc_rdata``, on the answer of a read, and
``WMEM_RDATA`` takes ``read_hold`` only when a read finishes without an error.
A read loads ``acc_rdata`` with its own word at the edge at which its
``acc_done`` rises, the answer needs ``acc_done``, and ``access_taken`` allows
no second access until ``acc_req`` falls. ``acc_write`` holds from the take to
the answer. A word left by a write is therefore overwritten before any later
answer, whether a read that ends with an error, a compute reset or
``presetn`` comes between. A compute reset clears ``acc_req`` and the read
pipeline, and ``presetn`` holds off the answer through ``presetn_clk``, so
neither lets an answer through without a new read.

The check's own proof did not finish (``proof92`` and ``spread92`` ran out of
time). We proved it on the crossing and server 0
alone (runs/mutant_92_proof, ``run.sh``, outside CI), the RTL against the mutant, with shared free inputs for the ``pclk``
commands, both resets, the tile requests, the SRAM output and the partner
server's ``acc_done`` and ``burst_idle``, any order of ``pclk`` and ``clk``
edges, registers starting at 0 and the RTL's assertions removed. SymbiYosys with ABC ``pdr`` proves
``WMEM_RDATA``, the finish and the error equal in 26 s. The same miter with a
server that also loads ``acc_rdata`` during bursts fails after 33 steps.

Entries that no longer apply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``stream_rules`` catches top 11 only before commit 542a37f (Verdicts up to
  commit e81d1a3, Window-start ties and Re-run).
- Top 101 (``check_count``) is drawn as 105 and caught by ``reset_compute``,
  where a weight word reads wrong after a reset (``weight word 00000027 reads
  5011e2d5..., expected a91d490c...``). We did not trace why.
- ``gap_count`` left the dispatcher with commit 542a37f, so mutants 27 and 28
  of the earlier draws no longer exist.
- Since commit 542a37f weight requests wait behind accesses, so the servers'
  round-robin and ``WAIT0`` and ``WAIT1`` are exercised at the top (section
  Not checked).

Not checked at a493ddb
~~~~~~~~~~~~~~~~~~~~~~

The new sweep needs all eight tiles to change order at the same offset, so a
change that moves every tile alike goes unseen. It checks the pointer only
right after tile k starts and against the tile after k, never with three or
more tiles ready, and not the first start after ``rst_n``. The tie falls six
offsets from either end, so a timing change of more than six cycles makes the
run fail. The proof of 92 covers only runs from the all-zero state.

At commit 3e4f551
-----------------

The pair seed rules of the dispatcher (runs/pair_seeds.rst) gave the draw two
new places. With the bench of commit 5b2c90f, whose checks see only each
event's final counts, the CI run's mutant check failed::

    FAIL  mutants      1 of 2 items passed, 702 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 28 (all): rtl/eid_dispatch.sv:654: 'steal_low[tile_index] | steal_high[tile_index]' inverted, in the logic of dispatch.g_bound[6].g_half[0].taken
          note: survivor 29 (all): rtl/eid_dispatch.sv:725: bit 1 of 'bound[tile_index + 1]' inverted in 'bound[tile_index][half] < bound[tile_index + 1][half]', in the logic of dispatch.above_fewer

Both only change which tile of a pair computes a pair seed, within the
bounds that the home count check reads. The ``halves_weights`` run now ends
with 15 events of isolated pairs: tiles (6,7), (4,5) and (1,2) hold every seed,
at their own columns and the pair's two shared columns only, so no third tile
can take one. A move then goes only to the tile homed fewer, while it is below
6, and never at equal home counts, and the check also fails when no move
happens in a pair that allows one. On hand-made copies of the RTL::

    m28: pair moves: tile 7 took 1 of tile 6's pair seeds in stream item 91, with 4 homed against 4 and 0 moved the other way
    m29: pair moves: tile 4 took 1 of tile 5's pair seeds in stream item 88, with 1 homed against 1
    RTL: pair moves: 30 pairs checked, 6 allow a move, 6 of those moved, 12 moves

``signoff run signoff/eid_top.toml --only lock,design,bench,coverage,mutants``
then caught 27 of 30 in the draw of all mutants (28 and 29 by
``halves_weights``) and 18 of 20 in the control draw. The survivors are 5,
19 and 20, as before, and 91 and 102 of the control draw.

Not checked: the cases rely on timing (a window of about 70 cycles, queue
depths of 8 and 4) and on the first event after a reset going to half 0,
which the bench cannot see. The guard that some move happened counts over the
run, not per case. No move back to the tile homed more happens on the RTL.
