ECO rounds of run ZF: what each one still repairs
=================================================

Run ZF is the release 1.1 rebuild of the partition. Its five ECO rounds (``mk/eco.mk``,
``flow/eco.tcl``) took 55 minutes of stage time in all, extraction and reroutes included, each followed by the open-net stage,
which found no open net. The first three rounds of run ZD, the same flow without the guide
clipping, repaired much the same: they started at -0.87, -0.14 and -0.02 ns and inserted 96
and 265 balance buffers. The lines below are from
``build/cmc_corr/logs/6_*_eco.log``; slack is the round's start on extracted parasitics and
its end on the round's own estimate.

=====  =================  =====================================================  ==============
Round  Setup in and out   Repairs                                                Nets rerouted
=====  =================  =====================================================  ==============
1      -0.87 to -0.099    96 balance buffers; 95 buffers at clock-gate enables     779
                          and SRAM inputs; port buffers; 13 slew, 6 fanout and
                          4 capacitance misses (18 buffers); 108 cells upsized
2      -0.15 to +0.052    257 balance buffers; 3 slew, 1 fanout, 3 capacitance    654
                          misses; 64 cells upsized, 14 buffers
3      -0.04 to +0.013    3 capacitance misses; 19 cells upsized (sizing only);    38
                          hold delay cells moved off setup paths
4      +0.02 to +0.101    10 LUT bank outputs over 80% of their 64 fF limit        74      
                          buffered; 25 cells upsized
5      +0.02 to -0.002    32 slew misses at the 15% margin (16 buffers, 17         115, and all
                          resized); 16 cells upsized                              821 trunks
=====  =================  =====================================================  ==============

Each round still changes the design, so none can simply be dropped. Much of the work of the
first two could move ahead of routing:

- The first round opens 0.87 ns of setup between the placement estimate and extraction. A
  signal wire estimate fitted to extraction, as the clock's already is, would let the
  placement and tree stages repair most of it.
- The clock-gate enable and SRAM input buffers and the port buffers depend only on the
  placement, so the tree stage can insert them.
- The 353 balance buffers of the first two rounds follow from the same estimate, and they
  are also where most new trunk nets come from (467 trunk nets after the tree, 821 at the
  end).
- The LUT bank outputs of round four can be buffered at placement wherever the estimate puts
  them over 80% of the limit, as round four does on the route.

None of this was run in this release. Each change has to be judged through a route and all
the rounds (about 1.5 hours), and this release's runs went to the trunk rule. The rebuild keeps
the five rounds.
