Runs
====

One row per run that decided something. Figures come from the run named in
the row; a dash is a figure the run did not reach. Timing is at
ss_100C_1v60 in ``func`` with 5% derates and 0.293 ns uncertainty, before the
clock tree unless the stage says otherwise. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cell area mm2
     - record
   * - first synthesis, 3 to 6 lanes
     - ``bcee984`` and units in progress
     - synthesis
     - -0.21 (estimate, 6 lanes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1.100 (6 lanes), 0.829 (4 lanes)
     - first_synthesis.rst
   * - six-lane trial placement
     - ``b22a407`` scripts, six-lane netlist
     - placement
     - -0.055
     - -0.055
     - ``-``
     - 0
     - ``-``
     - 1.347
     - six_lane_placement.rst
   * - bench and mutants on the RTL
     - ``835a8d2``
     - RTL
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - bench.rst
   * - first whole sign-off
     - ``775b376``
     - GDS, sign-off
     - +0.283 (ss, routed)
     - 0
     - +0.088 (ff)
     - 3 tracks
     - 12 (npc.2)
     - 1.075
     - signoff_first.rst
   * - second whole sign-off, SIGNOFF PASS
     - ``75bd66f`` layout, run on ``90dbb17``
     - GDS, sign-off
     - +0.313 (ss)
     - 0
     - +0.160 (ff)
     - 5 tracks (cleared by the router)
     - 0
     - 1.057
     - signoff_second.rst
   * - bench after the reset and clock-gate runs
     - ``4c84769``
     - RTL
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - closure_bench.rst
   * - outline at 55% and band-gap blockage, three overflow attempts
     - ``811a323`` and trials on it
     - GDS
     - +0.111 (ss, after ECO, flow's extraction)
     - 0
     - +0.142 (ff)
     - 21, 2, 3, 41 tracks
     - 0
     - 1.065
     - closure_floorplan_routing.rst
   * - clk_smp tree redesign, root sizes compared at the tree
     - ``1502ab4`` to ``095bae4``
     - clock tree, then GDS
     - +0.020 (ss, after ECO, flow's extraction)
     - 0
     - +0.157 (ff)
     - 1 track
     - 0
     - 1.061
     - closure_clock_tree.rst
   * - third whole sign-off, SIGNOFF PASS, ``--record``
     - ``8333017`` (layout of ``095bae4``)
     - GDS, sign-off
     - +0.217 (ss)
     - 0
     - +0.176 (ff)
     - 1 track (cleared by the router)
     - 0
     - 1.061
     - signoff_third.rst
   * - release 1.0, ``--release``, SIGNOFF PASS
     - ``8333017``
     - GDS, sign-off
     - +0.217 (ss)
     - 0
     - +0.176 (ff)
     - 1 track (cleared by the router)
     - 0
     - 1.061
     - release.rst
   * - routed netlist proved against the placed one, chained to the RTL
     - ``8333017`` layout
     - equivalence, routed netlist
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - equivalence_routed.rst
   * - pin plan by interface and bit order, ADC registers at the pins,
       slew repair in the ECO
     - ``8feca8d`` to ``04109f8``
     - GDS
     - +0.079 (ss, after ECO, flow's extraction)
     - 0
     - +0.157 (ff)
     - 4 tracks
     - 0
     - ``-``
     - closure_pins.rst
   * - release 1.1 whole sign-off, SIGNOFF PASS, ``--record``
     - ``1c70bbd``, clean checkout
     - GDS, sign-off
     - +0.246 (ss)
     - 0
     - +0.163 (ff)
     - 4 tracks (cleared by the router)
     - 0
     - 1.069
     - release_1_1.rst
   * - release 1.1, ``--release``
     - ``cad2d87`` (layout of ``1c70bbd``)
     - GDS, sign-off
     - +0.246 (ss)
     - 0
     - +0.163 (ff)
     - 4 tracks (cleared by the router)
     - 0
     - 1.069
     - release_1_1.rst
   * - ECO layout of release 1.2, first whole sign-off
     - ``dc4389e``
     - ECO, GDS, sign-off (goal on rerouted nets failed)
     - +0.246 (ss)
     - 0
     - +0.160 (ff)
     - ``-`` (incremental)
     - 0
     - 1.070
     - closure_eco_gain.rst
   * - release 1.2, ``--record``, first attempt
     - ``8d1c232``
     - GDS, sign-off (one fault's clean pass failed)
     - +0.246 (ss)
     - 0
     - +0.160 (ff)
     - ``-`` (incremental)
     - 0
     - 1.070
     - release_1_2.rst
   * - release 1.2, ``--record``
     - ``38f2c4e``
     - GDS, sign-off, own checks, views
     - +0.246 (ss)
     - 0
     - +0.160 (ff)
     - ``-`` (incremental)
     - 0
     - 1.070
     - release_1_2.rst
   * - release 2.0, first synthesis at six lanes
     - ``f681b8b``
     - synthesis
     - -0.21 (estimate)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1.101
     - first_synthesis.rst
   * - release 2.0, first placement
     - ``38f32e4``
     - placement, global route
     - -0.118
     - -0.172
     - ``-``
     - 0
     - ``-``
     - 1.337
     - placement_six_lanes.rst
   * - release 2.0, clock tree of release 1.1's structure
     - ``f49e04b`` scripts with a repeated east trunk
     - clock tree (hold repair stopped)
     - ``-``
     - ``-``
     - -0.405 (ff, flow)
     - ``-``
     - ``-``
     - ``-``
     - closure_clock_tree_six_lanes.rst
   * - release 2.0, clusters within 300 um
     - ``f686839``
     - GDS
     - +0.131 (ss, flow's extraction)
     - 0
     - +0.170 (ff, flow)
     - 1 track (cleared by the router)
     - 0
     - 1.424
     - closure_clock_tree_six_lanes.rst
   * - release 2.0, four taps to each arm, in CI
     - ``825a562``
     - GDS, sign-off layout checks
     - +0.382 (ss)
     - 0
     - +0.155 (ff)
     - 1 track (cleared by the router)
     - 0
     - 1.427
     - closure_clock_tree_six_lanes.rst
   * - release 2.0, arm pairs, mid-taps, SRAM feeds at the arms, estimated outline
     - ``8171c5d`` clock tree on the placement of ``9cf0d7a``
     - GDS, sign-off layout checks, clock check
     - +0.385 (ss)
     - 0
     - +0.176 (ff)
     - ``-``
     - 0
     - 1.449
     - closure_clock_tree_six_lanes.rst
   * - release 2.0, ``--record``, outline of the RTL freeze
     - ``cc80fa6``
     - GDS, sign-off, own checks, views
     - +0.305 (ss)
     - 0
     - +0.159 (ff)
     - 1 track (cleared by the router)
     - 0
     - 1.445
     - release_2_0.rst
   * - release 2.1, ``--release`` with the outline among the locked limits
     - ``9ccc257`` on the build of ``d9be0a7``
     - sign-off, own checks, views
     - +0.286 (ss)
     - 0
     - +0.129 (ff)
     - ``-``
     - 0
     - 1.327
     - release_2_1.rst
   * - release 2.2, first layout with the spare fabric
     - ``3109dc5``
     - GDS, sign-off without DRC and LVS, clock check
     - +0.177 (ss)
     - 0
     - +0.118 (ff)
     - ``-``
     - ``-``
     - 1.345
     - spares_2_2.rst
   * - release 2.2, power memory at the mean, branches by their middle pin
     - ``a7a8ace``
     - GDS, own checks, faults
     - +0.204 (ss, flow's extraction)
     - 0
     - +0.108 (flow)
     - ``-``
     - ``-``
     - 1.347
     - spares_2_2.rst
   * - release 2.2, ``--record``
     - ``a7a8ace``
     - GDS, sign-off (faults stopped by a full disk, 10 of 10 afterwards)
     - +0.388 (ss)
     - 0
     - +0.120 (ff)
     - ``-``
     - 0
     - 1.347
     - spares_2_2.rst
   * - release 2.2, ``--release``
     - ``deadf92``
     - GDS, sign-off, own checks, views
     - +0.388 (ss)
     - 0
     - +0.120 (ff)
     - ``-``
     - 0
     - 1.347
     - spares_2_2.rst
   * - release 2.3, first ECO layout (``GAIN.settle``)
     - ``ed399ef``
     - ECO layout, proofs, own checks, sign-off subsets
     - +0.387 (ss)
     - 0
     - +0.120 (ff)
     - ``-``
     - 0
     - 1.347
     - release_2_3.rst
   * - release 2.3, ``--record``
     - ``ed399ef``
     - GDS, sign-off (5 faults without the ECO's final database)
     - +0.387 (ss)
     - 0
     - +0.120 (ff)
     - ``-``
     - 0
     - 1.347
     - release_2_3.rst
   * - release 2.3, ``--release``
     - ``9e35a5e``
     - GDS, sign-off, own checks, views
     - +0.387 (ss)
     - 0
     - +0.120 (ff)
     - ``-``
     - 0
     - 1.347
     - release_2_3.rst
   * - release 2.4, tests of the repairs on release 2.3's RTL
     - ``672f147`` bench, release 2.3's RTL
     - RTL
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - release_2_4.rst
   * - release 2.4, first layout and sign-off subsets
     - ``672f147``
     - GDS, own checks, sign-off subsets
     - +0.157 (ss)
     - 0
     - +0.056 (ff)
     - 12 tracks (cleared by the router)
     - 0
     - 1.362
     - release_2_4.rst
   * - release 2.4, ``--record``
     - ``46bc584``
     - GDS, sign-off, own checks, views
     - +0.157 (ss)
     - 0
     - +0.056 (ff)
     - 12 tracks (cleared by the router)
     - 0
     - 1.362
     - release_2_4.rst
   * - release 2.4, ``--release``
     - ``4faff70``
     - GDS, sign-off, own checks, views
     - +0.157 (ss)
     - 0
     - +0.056 (ff)
     - 12 tracks (cleared by the router)
     - 0
     - 1.362
     - release_2_4.rst
