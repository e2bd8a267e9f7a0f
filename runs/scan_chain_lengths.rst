Scan chain lengths
==================

Top chain k (0 to 7) starts with the top's own ``clk`` segment k, passes a
lockup latch and then runs through tile k's four chains in series, which the
RTL joins from each tile chain's ``scan_out`` to the next one's ``scan_in``.
Chain 8 holds the ``pclk`` flops alone. In the clean ``make signoff`` of
commit 55f8512 (see "Both levels from a clean clone") two of our own checks
passed with different lengths for chains 0 to 7. The target check gave 5,866
to 5,867 flops and the scan shift simulation 5,863 to 5,864 shift cycles. We
read one chain in the final netlist to find out which is right.

Chain 0 in the final netlist
----------------------------

We walked chain 0 of ``build/eid_top/6_final.v`` from ``scan_out[0]`` back to
``scan_in[0]`` with a short scratch script that shares no code with either
check, and followed each tile chain through ``build/eid_tile/6_final.v``. In
order, the chain is a hold buffer and two wire buffers after ``scan_in[0]``,
1,042 top scan flops with buffers between them, the wire buffer ``wire7867``,
the lockup latch ``scan_lockup_0`` (DLLx1, clock ``clock_tile0_tap_2_net``),
tile 0's chains 0, 1, 2 and 3, and two buffers before ``scan_out[0]``.

==================================== ============================ ======== ============
Element                              Cells                        Count    Shift cycles
==================================== ============================ ======== ============
Top scan flops                       SDFHx1 1,038, SDFHx2 4       1,042    1,042
Lockup latch ``scan_lockup_0``       DLLx1                        1        0
Tile 0, chain 0                      SDFH                         1,205    1,205
Tile 0, chain 1                      SDFH                         1,205    1,205
Tile 0, chain 2                      SDFH                         1,205    1,205
Tile 0, chain 3                      SDFH                         1,206    1,206
Hold buffers at the top              HB4xp67                      80       0
Other buffers at the top             BUFx2 to BUFx16f             11       0
Hold buffers in the tile             HB4xp67 290, HB2xp67 2       292      0
Other buffers in the tile            BUFx4                        8        0
Inverters and clock gates            none                         0        0
Total flops                                                       5,863    5,863
==================================== ============================ ======== ============

The walk entered every flop at QN and left it at SI, so no flop on the path
has its scan input tied or bypassed. The top's six reset synchronizer flops (DFFASRHQN, 9,018
flops against 9,012 scan flops) are on no chain, and neither check counts
them. The clock gates sit on the flops' clock pins and are held open by
``scan_en | test_mode`` in shift, so none is on the chain's data path.

The lockup latch is transparent while its clock is low. It takes the last
top flop's QN after a rising edge, holds it through the high phase, and the
tile's first flop samples it at the next rising edge, so the latch adds no
shift cycle. The testbench samples ``scan_out`` at each falling edge before
it moves ``scan_in``. A bit applied at falling edge n has passed N flops by
falling edge n + N, so the aligned offset it prints is the flop count. For
chain 0 it printed 5,863, the figure counted above. The 5,863 flops are an
odd number of inverting QN outputs with no inverter between them, which is
why the chain reads inverted in the simulation.

Which figure was wrong
----------------------

The target check was wrong by three flops on each of chains 0 to 7. Its walk
added one to the chain's length for every scan flop and for every tile
``scan_out`` pin it passed, which is four per chain, one for each tile chain.
The balance then took that length, subtracted one for "the tile" and added
the 4,821 flops of the whole tile. For chain 0 that made
1,046 - 1 + 4,821 = 5,866 where the chain holds 1,042 + 4,821 = 5,863. Its
``scan_chains`` line said that a tile counts as one, where a tile chain
did.

Adding the whole tile also means that the balance never looked at which tile
chains a top chain passes. A chain that skips one of them still read as
complete, as the bad input below shows.

The fix
-------

``scripts/check_targets.tcl`` now keeps the two things apart. The walk counts
the top's scan flops and records the tile chains it passes. Chains 0 to 7
must pass tile chains 0, 1, 2 and 3 in that order and chain 8 none, or the
chain is broken. The balance reads the tile's scan report
(``build/eid_tile/reports/scan_chains.txt``, or ``TILE_SCAN_REPORT``) per
chain and adds the flops of each tile chain passed. A tile chain missing
from the report fails the line. The simulation, its scripts and the
testbench are unchanged.

Rerun on the 55f8512 build
--------------------------

The mended check ran on the clean build's final database with the tile
report of the same build, on one core in 57 s, with ``CLEAN`` set to that
build's folder::

    LEVEL=eid_top ODB=$CLEAN/eid_top/6_final.odb FLOW_SETTINGS=flow/top/settings.tcl \
        TILE_SCAN_REPORT=$CLEAN/eid_tile/reports/scan_chains.txt \
        taskset -c 12 openroad -threads 1 -no_init -exit scripts/check_targets.tcl

Its scan lines::

    PASS  scan_chains: 9 chains of 1042 1042 1043 1042 1042 1043 1042 1043 673 top scan flops, through 4 4 4 4 4 4 4 4 0 tile chains; broken:
    PASS  scan_balance: chains 0 to 7 hold 5863 5863 5864 5863 5863 5864 5863 5864 flops, 0.0% apart (at most 5%), with tile chains of 1205 1205 1205 1206 flops; not in the tile report:
    11 passed, 0 failed

The simulation's lines for the same netlists, from the clean run's own
checks::

    PASS  eid_top chain 0: 5863 cycles, inverted, 6121 bits in order; netlist: 5863 scan flops and 1 lockup latch
    PASS  eid_top chain 2: 5864 cycles, true, 6120 bits in order; netlist: 5864 scan flops and 1 lockup latch
    PASS  eid_top chain 7: 5864 cycles, true, 6120 bits in order; netlist: 5864 scan flops and 1 lockup latch

===== ============================ ============================ ==========================
Chain Target check, before         Target check, after          Shift simulation, cycles
===== ============================ ============================ ==========================
0     5,866                        5,863                        5,863
1     5,866                        5,863                        5,863
2     5,867                        5,864                        5,864
3     5,866                        5,863                        5,863
4     5,866                        5,863                        5,863
5     5,867                        5,864                        5,864
6     5,866                        5,863                        5,863
7     5,867                        5,864                        5,864
===== ============================ ============================ ==========================

The other nine lines of the top's check did not change. The tile's final and
placed databases still pass with chains of 1,205, 1,205, 1,205 and 1,206
flops.

Bad input
---------

We copied the clean build's top database and moved tile 0's ``scan_in[2]``
from ``tile_scan_in[30]`` (the tile's ``scan_out[1]``) onto
``tile_scan_in[29]`` (its ``scan_out[0]``), so that chain 0 skips tile
chain 1 and its 1,205 flops. The check as it stood passed the copy::

    PASS  scan_chains: 9 chains of 1045 1046 1047 1046 1046 1047 1046 1047 673 scan flops (a tile counts as one); broken:
    PASS  scan_balance: chains 0 to 7 hold 5865 to 5867 flops with 4821 in each tile, 0.0% apart (at most 5%)
    11 passed, 0 failed

The mended check fails it (exit 1)::

    FAIL  scan_chains: 9 chains of 1042 1042 1043 1042 1042 1043 1042 1043 673 top scan flops, through 3 4 4 4 4 4 4 4 0 tile chains; broken: 0
    FAIL  scan_balance: chains 0 to 7 hold 4658 5863 5864 5863 5863 5864 5863 5864 flops, 20.6% apart (at most 5%), with tile chains of 1205 1205 1205 1206 flops; not in the tile report:
    9 passed, 2 failed

Not checked
-----------

The scan shift simulation was not run again, because nothing in it changed.
Its netlist trace was, on the same two netlists, and gave the same 5,863 to
5,864 flops. Only chain 0 was read element by element, and the other chains'
figures come from the two checks. The check was run by itself and not
through ``make`` or the own checks. The README's target table and the
records "Both levels from a clean clone" and "Clock trees of both levels,
second pass" still quote the old 5,866 to 5,867.
