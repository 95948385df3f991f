R3: first routed layout and first full sign-off run
===================================================

R3 took the R2 tree database (commit 6f4bf39's placement and tree) through
the route stage of commit 5db69ee: global routing with the tree on M2 to M7,
repair of slew, setup and hold on global-route parasitics, detailed routing,
fill, then the final stage and a full ``signoff run``. It is the first run
with a GDS.

Global route and repair
-----------------------

No overflow (17.6% usage on M2 to M7). Repair on global-route wires::

    worst slack max -69.91       (before repair, TNS -13,347 ps)
    final |  5 | 1756 | 266 | 30 | 133 | +0.1% | -31.967 | ... | 123 endpoints
    [INFO RSZ-0032] Inserted 282 hold buffers.
    tns max -958.51
    worst slack max -32.79
    worst slack min 1.38

In R2 the same tree read -159 ps at global route. The worst path there was a
lane's ``read_data_q`` into ``fwd_near_q``; the R2 database shows why: the
read group's registers are clocked 24 ps after the forwarding group's, and
the two branches share only the top 142 ps of a 440 ps tree, so the 5%
derates cost another 54 ps. The clock trials B1 to B4 below follow from that.

Detailed route
--------------

Detailed routing took 69 minutes on 8 threads and fell from 21,322 markers
after the first pass to 103 after iteration 40. 100 of them were
rectangle-only shapes on the 24 trunk nets, which had a double-width rule::

    66 Rect Only M5,  24 Rect Only M2,  12 Rect Only M4,  1 Metal Spacing M4
    100 on clknet_* and clk (the nets with the double-width trunk rule)

Fill placed 506,642 filler cells. After extraction: WNS -25.0 ps, TNS
-278.9 ps at SS, hold -1.24 ps at FF, 20,428 um2, 55%.

Sign-off
--------

``signoff run signoff/lse.toml`` on the R3 layout: SIGNOFF FAIL, 17 checks
passed; failed gatesim, equiv, rtl, structure, crossings, routing, power, ir,
drc, slack, clocks, record. Each miss, its cause and the change it led to:

.. list-table::
   :header-rows: 1

   * - Check
     - What it read
     - Cause
     - Change
   * - equiv, gatesim, power, ir
     - 44 of 9,628 registers' next states differ from the synthesised
       netlist (lanes 10 and 14); every bench run fails on the final
       netlist, so no workload for power and drop
     - the chain re-stitch after the tree moved a repair buffer that also
       drove functional loads from the old last flop of a chain to the new
       one. The same run with the ``equiv`` check alone passes on the
       placed database and fails on the tree database
     - ``flow/scan_order.tcl`` walks back from ``scan_out`` only through
       buffers that feed the chain end alone (69f5917)
   * - rtl
     - 412 registers differ from the RTL, 369 of them ``u_select.sort_q``
       and ``half_q``
     - synthesis read the stage arrays as memories; the memory pass
       dropped constant bit lanes and numbered the rest anew, so netlist
       and RTL registers of one name held different bits
     - arrays are mapped to flops before the memory pass
       (``flow/synth.tcl``)
   * - structure
     - 9 constant outputs, 30 unread inputs
     - the register map leaves read data bits 31:17 mostly 0 and stores
       write data bits 4:0 only; ``apb_penable`` is not used by design
     - listed with reasons (cfb62b3)
   * - crossings
     - 106 crossings in ``func``, 108 in ``shift`` with no entry
     - the APB request, acknowledge and up flags, the held request
       fields and read data, and the resets in ``shift``
     - listed with reasons (cfb62b3)
   * - slack
     - setup -25.0 ps (33 endpoints), hold -1.24 ps at FF on SRAM
       ``wd_in``; ``shift`` hold -317 ps at SS (487 endpoints)
     - shift: 483 misses from the ``apb_clk`` budget of ``scan_en`` at
       ``core_clk`` registers and 4 from ``scan_in`` at the first scan
       input; func: the tree of R2
     - each clock's ``scan_en`` budget holds at its own registers
       (1baca0f); shift-mode hold repair after the tree; hold margin 6 ps
       at global route; clock trials below
   * - clocks
     - clock pin slew 156 ps at TT (limit 60) on 148 pins
     - the tree was built with the clock wires estimated as M5 (19
       ohm/um) and routed on M2 and M3 (36 to 46 ohm/um); the slew is the
       same at every corner, so it is the wire
     - clock wires estimated as M3 in the tree, routing and checks
   * - routing, drc
     - the 103 router markers; the deck: M4 and M5 bends and even-multiple
       widths (43) and 313 M6 shapes over the 640 nm maximum width
     - the double-width trunk rule; the M5-to-M8 power via stacks, whose
       M6 landing is as tall as the 1.6 um M8 strap
     - trunk rule at the layer's width with double spacing (8f306ee);
       M7 straps and a via stack between each pair of adjacent strap
       layers (f61e8ec)
   * - record
     - no row in ``runs/signoff.csv``
     - first run
     - recorded once a run is kept

Passed: lock, size, design, bench, coverage, grid, placement, macros, lvs,
electrical, parasitics, corners, exceptions, constrained, sdc, mutants,
goals. The clocks check's port skew passed at every corner (41.3 ps at most
against its 44.4 ps bar). The deck ran on 87 of the die's 435 windows.

Clock trials B1 to B5
---------------------

Each trial rebuilt the tree on the R2 placement; figures after the tree stage
with placement parasitics, and for B4 and B5 also after repair at global
route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold buffers
     - Port registers off the mean
   * - R2 tree
     - balance only
     - -31.1
     - -2,316
     - 1,804
     - -16.1 SS, +31.9 FF
   * - B1
     - forwarding gate 20 ps after the read group
     - -30.4
     - -1,543
     - 1,798
     -
   * - B2
     - after the latest launching group of the lane (stopped early)
     -
     -
     -
     -
   * - B3
     - lead 50 ps
     - -26.3
     - -1,761
     - 1,812
     - -30.1 SS, +24.1 FF
   * - B4
     - and skew scheduling by group
     - -16.6; -10.2 at global route
     - -718; -296 at global route
     - 1,838
     - -32.8 SS, +22.6 FF
   * - B5
     - and early port registers padded, clock wires as M3
     - -31.4; -22.1 at global route
     - -2,711; -1,384 at global route
     - 2,400
     - +39.6 SS, +38.1 FF

B4's figures rest on the M5 estimate that R3's routed slews disproved; B5
is the same scheme on the M3 estimate, whose tree is 18 ps deeper (mean 471
ps against 453 at SS) and whose slew at global route has no clock pin over
60 ps. The late port registers of B5 are the ingress edge and drain groups,
whose subtrees are deepest; they stand inside the sign-off's 44.4 ps bar and
outside the plan's 30 ps.
