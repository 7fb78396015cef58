Four lanes: scripted clock trunk
================================

Flow at 34a5f88 with ``CLOCK_TRUNK=1``, on the same placed layout as
``lanes4_first_route`` and with every other setting the same. The run was
made in a copy of the build folder, so the default layout in
``build/kettledrum/final`` is still the tree builder's.

The trunk script moves the five gates to their regions' register
centroids, puts each gate's enable flop beside it, and moves the root mux
to the ``clk_core`` pin. Four ``BUFx12f`` run from there to a split at mid
height on the control spine (x = 54.5 um), lanes 0 and 1 share one branch
buffer, lanes 2 and 3 another, and the control gate and the 18 ungated
flops have one each. The tree builder then makes only the regional,
``clk_sm``, ungated and ``hclk`` trees, and each branch is padded ahead of
its gate with ``BUFx2`` cells (25 ps each at SS) up to the latest region's
mean register arrival.

========== ============ ===========
Region     Centroid     Pads
           (um)
========== ============ ===========
lane 0     56.0, 24.8   4
lane 1     49.4, 64.8   3
lane 2     50.5, 128.0  3
lane 3     59.5, 171.0  3
control    54.5, 110.4  1
ungated    --           9
========== ============ ===========

Results
-------

Extracted, late arrivals at SS in ps, against the tree builder's layout.

=============================== ================== ==================
Item                            Tree builder       Scripted trunk
=============================== ================== ==================
clk_core arrival                276 to 296         387 to 531
clk_core skew                   20.0               144.0
clk_sm arrival                  284 to 291         523 to 531
hclk arrival                    263 to 276         261 to 267
Gate arrivals (five gates)      159.5 to 164.5     247.5 to 338.5
clk_core setup, SS              +14.8              +18.3
clk_sm setup, SS                +105.3             +19.4
Worst hold (all scenes)         +8.4               +10.4
Hold buffers (tree to route)    about 2,000        about 7,000
Cell area                       19,270             19,762
Wire length                     403,951 um         434,878 um
Router violations               0                  0
Stage times (cts, route)        59 s, 148 s        371 s, 423 s
=============================== ================== ==================

By the placement estimate of a first try, the trunk reaches the split at
about 240 ps, 133 ps of which is the root mux (an ``AO22x1``) driving the
first trunk wire. The gates then see 250 to 340 ps, against the plan's
budget of 250, and the gate with the regional tree below it takes about
180 ps, against 125. Insertion is therefore 530 ps against the plan's 380.

The skew comes from the control region. Its mean includes the ``clk_sm``
registers behind the divide gate, which arrive about 140 ps after the
region's own ``clk_core`` registers, so the padding matched that mean and
left the control registers on ``clk_core`` early. The tree builder makes
the trees below two gates in series independently when it is given the
nets, so nothing balances the two. The third padding round also followed
an overshoot of the ungated branch and added one buffer to three branches.

Decision
--------

The flow keeps the tree builder's tree, which meets every budget of the
plan that was measured (insertion under 380 ps, gates within 25 ps, skew
under 60 ps). The trunk stays an option. Before it can be used, the root
mux needs a strong driver after it, the control region must be balanced
on its ``clk_core`` registers alone with the ``clk_sm`` tree kept short,
and padding should stop once every region is within half a pad.

Unchecked
---------

No sign-off run was made on this layout, and its FF arrivals and port
register spread were not looked at. The stage times are inflated, because
a rerun of the default flow shared the machine for its first five
minutes.
