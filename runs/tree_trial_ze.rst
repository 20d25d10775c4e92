Trial ZE: clock tree without short trunk nets
=============================================

Run ZD is the make of commit 8ec3231 in a clean clone, through detailed routing (the same
database as run ZB's route) and three of its five ECO rounds, where it was stopped. Trial ZE
starts from ZD's placement and changes only the partition's clock tree step, to remove the
short trunk nets at their source (the change is ``runs/tree_trial_ze.patch``):

- The tree builder puts a root buffer right behind each clock gate. Where that root buffer
  drives at most four leaf buffers within 60 um of the gate, it is removed and the gate drives
  the leaves itself (82 of 98 gates). No gate could drive its registers directly: each has 9 to
  16, over the fanout limit of 8.
- A balance buffer inserted at the head of an early subtree takes its driver's place, and the
  driver moves halfway back towards the cell that feeds it, so that neither net is a few
  microns long. Subtrees right behind a clock gate get no buffer.

A first version took balance delay from the driver's size instead of a new buffer. Downsizing
a driver also lowers the load on the net above it, so every pass made other subtrees earlier.
Over four passes the sinks spread from 0.32 ns to 0.48 ns (1.743 to 2.218 ns), and the version
was dropped. A second version put the buffer on the branch into the subtree, halfway from the
driver above, at an assumed 0.12 ns. It overshot, and the latest sink moved from 2.120 to
2.467 ns in four passes.

Figures at the clock tree and detailed route (scripts/check_clock_rule.py and
scripts/trunk_census.py on 6_1_route.odb)

==============================  =================  =================
                                ZD (release flow)  ZE (trial)
==============================  =================  =================
balance buffers at CTS          87                 329
sinks after balance             1.926 to 2.071 ns  1.911 to 2.113 ns
worst setup slack at CTS        -0.33 ns           -0.31 ns
trunk nets                      467                624
trunk nets routed under 10 um   48 (12 failing)    27 (9 failing)
failing trunk nets, routed      89 (19%)           101 (16%)
routing violations, diodes      0, 87              0, 78
==============================  =================  =================

Both routes fail in the same way. Every failing net spans several global route cells, and the
wire beyond the 2 um pin reach is short, a Metal3 or Metal2 jog with a via up to Metal4 (ZE:
Metal3 on 82 nets, 247 um in all, Metal2 on 24 nets, 84 um). Short nets made few of the
failures: ZD's 13 nets with all pins in one cell all pass. The nets that still fail in ZE are
the links of buffers balanced twice, each halving the distance again (``clkbalance_183`` is
6.3 um long, 1.9 um of Metal2 beyond the pins' reach), and pin access on longer nets where the
router reaches its Metal4 track with a few microns of Metal3.

ZE keeps 157 more trunk nets and 242 more buffers for a lower share of failing nets and no
fewer in all, so it did not go into the flow. The release 1.1 rebuild keeps the release
tree and clips the trunks' access guides before every ECO reroute.

Failing nets of ZD, by driver and loads (scripts/trunk_census.py)

    driver           loads                                pin span um  gcells    nets
    tree buffer      leaf buffer                          100 or more  several     25
    clock gate       tree buffer                          10 to 30     several     16
    tree buffer      leaf buffer                          10 to 30     several     13
    tree buffer      leaf buffer                          30 to 100    several     11
    clock gate       tree buffer                          30 to 100    several      5
    tree buffer      tree buffer                          100 or more  several      4
    balance buffer   clock gate                           30 to 100    several      3
    tree buffer      balance buffer                       10 to 30     several      3
    tree buffer      leaf buffer + tree buffer            100 or more  several      2
    balance buffer   leaf buffer                          30 to 100    several      1
    delay buffer     clock gate                           100 or more  several      1
    delay buffer     delay buffer                         10 to 30     several      1
    delay buffer     tree buffer                          100 or more  several      1
    tree buffer      balance buffer                       30 to 100    several      1
    tree buffer      clock gate                           30 to 100    several      1
    tree buffer      clock gate + delay buffer            100 or more  several      1
    trunk census: 89 of 467 trunk nets fail
    trunk census: by driver: tree buffer 61, clock gate 21, balance buffer 4, delay buffer 3

Failing nets of ZE, by driver and loads (scripts/trunk_census.py)

    driver           loads                                pin span um  gcells    nets
    tree buffer      leaf buffer                          10 to 30     several     22
    clock gate       leaf buffer                          30 to 100    several     11
    tree buffer      tree buffer                          100 or more  several     11
    tree buffer      tree buffer                          30 to 100    several      9
    tree buffer      leaf buffer                          100 or more  several      8
    tree buffer      leaf buffer                          30 to 100    several      7
    tree buffer      leaf buffer + tree buffer            100 or more  several      5
    tree buffer      clock gate                           30 to 100    several      4
    clock gate       tree buffer                          10 to 30     several      3
    balance buffer   clock gate                           30 to 100    several      2
    delay buffer     balance buffer                       10 to 30     several      2
    tree buffer      balance buffer                       10 to 30     several      2
    tree buffer      balance buffer                       100 or more  several      2
    tree buffer      leaf buffer + tree buffer            30 to 100    several      2
    balance buffer   balance buffer                       10 to 30     several      1
    balance buffer   balance buffer                       30 to 100    several      1
    balance buffer   delay buffer                         10 to 30     several      1
    balance buffer   leaf buffer                          100 or more  several      1
    balance buffer   tree buffer                          100 or more  several      1
    balance buffer   tree buffer                          30 to 100    several      1
    clock gate       leaf buffer                          100 or more  several      1
    delay buffer     clock gate                           100 or more  several      1
    delay buffer     clock gate                           30 to 100    several      1
    tree buffer      balance buffer                       30 to 100    several      1
    tree buffer      tree buffer                          10 to 30     several      1
    trunk census: 101 of 624 trunk nets fail
    trunk census: by driver: tree buffer 74, clock gate 15, balance buffer 8, delay buffer 4
