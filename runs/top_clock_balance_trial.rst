Top clock: balancing trial on extracted wires
=============================================

This scratch build tried five changes to the top's clock tree at once, to
find how far skew and insertion delay over both levels can come down. None
of them is committed. It started from the scan-swapped database that every
top build shares and ran at four threads through the tree, global and
detailed routing, and two ECO rounds.

Changes
-------

- The stitching hangs every lockup latch on ``clk``, so the tree step puts
  it on the branch of the tile that it feeds. The latch taps that branch's
  delay line so that its falling edge, which opens it and at which it is
  counted, meets the branch's target.
- A strip register more than 100 um from its tile's clock pin goes to the
  nearest shared branch.
- The tree step measures every branch target and tap before it builds any
  line again. The committed step measures them branch by branch, after the
  lines of the earlier branches have been rebuilt, and a rebuilt line
  leaves its node's net without parasitics. The tile branches, which come
  last, then read their tile's clock pin about 37 ps early:

  ============ ==================== ====================
  Branch       Target, committed    Target, trial
  ============ ==================== ====================
  shared0      550.5 ps             550.4 ps
  tile0        513.9 ps             550.9 ps
  tile4        511.5 ps             548.6 ps
  tile7        511.9 ps             548.5 ps
  ============ ==================== ====================

  Global routing evens the branches again, but on its own estimate, so in
  the build of record strip 0's registers still sit 39 ps ahead of tile 0's
  on the extracted wires (500.9 against 539.5 ps on average).
- The SRAM clock lead is 50 ps instead of 60 ps.
- Each ECO round measures every branch on the extracted wires and adds or
  takes out delay-line buffers, as global routing does on its estimate,
  counting each buffer at the measured lag delay.

Results
-------

The first ECO round found most branches 0 to 52 ps early on the extracted
wires (weight server 1 at 499.0 ps against 551.5 ps) and moved nine of
them. The second round moved four more, by one or two buffers each. Clock
figures at SS on the extracted wires, against the build of record
(the seventh build, which the clean ``make signoff`` reproduced):

====================== ================ ============== ==============
Sinks, SS (ps)         Build of record  Trial, round 1 Trial, round 2
====================== ================ ============== ==============
tile registers         514.2 to 585.0   513.1 to 590.7 512.8 to 592.2
SRAM clock pins        478.1 to 531.4   484.3 to 521.8 484.4 to 534.4
lockup latches         540.6 to 615.7   525.5 to 589.3 524.2 to 590.1
latest top register    599.7            631.5          630.3
skew over both levels  137.6            147.2          145.9
insertion delay        615.7            631.5          630.3
====================== ================ ============== ==============

The latches and the tile branches came where they were aimed. The late end
moved to five weight server 1 registers (628.5 to 631.5 ps). The tree
builder put their branch's third-level buffer at x = 319 um and its eleven
leaf buffers at x = 350 to 430 um, so the far leaves wait about 140 ps for
that wire. The SRAM taps still spread over 38 ps, because a tap moves in
steps of one delay-line buffer.

Hold at FF read -25.6 ps at global route (-13.6 ps in the build of record),
mostly on SRAM inputs after the shorter lead. The first ECO round added 212
hold buffers (176 in the build of record), and on its extracted wires hold
still read -11.6 ps at SS and -10.1 ps at FF, setup +21.7 ps. The round
repairs hold before its branch moves have routes, so the moves shift clocks
that the repair had already judged. The second round added 43 hold buffers,
and after it setup was met by 23.7 ps at SS and hold by 11.1 ps at SS and
3.0 ps at FF, with 0 router violations.

Next steps
----------

1. Measure the tree step's targets before any line is rebuilt (the fix
   above). This is a fault of the committed tree step.
2. Hang lockup latches on their tile's branch at a tap for their falling
   edge, and strip registers far from their tile on a shared branch.
3. Balance the branches on extracted wires in the ECO.
4. Split a tree buffer whose leaves spread over more than about 60 um, in
   the tree step or in the ECO.
5. Set the SRAM taps on extracted wires, with a finer step than a whole
   delay-line buffer, so that a lead of 50 ps holds to a few ps.

The figures above come from this trial's own latency listing of the top
(each tile's registers taken as its pin's arrival plus the range inside the
tile that the project's clock report measured), not from the clock report
itself.
