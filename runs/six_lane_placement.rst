Six-lane trial placement
========================

Before the lane count was settled we placed the six-lane netlist (110,273
cells, 11 SRAMs) on the planned floorplan with the layout scripts of commit
``b22a407``: die 2910 x 2078.1 um, two tiers of five macros turned 90
degrees from x = 573 um, the power SRAM in the band at x = 2003 um.

Results
-------

============================== =========================
figure                         value
============================== =========================
cell area, synthesized         1.100 mm2
cell area, after scan swap     1.250 mm2
cell area, placed              1.347 mm2
utilization, placed            51.8% (taps left out)
WNS, TNS (ss, ideal clocks)    -0.055 ns, -0.055 ns
global-route overflow          0
hottest gcell                  119% at (1946, 814) um
run time, four stages          about 30 s on 8 threads
============================== =========================

The single failing endpoint was a lane NCO path, ``phase[22]`` to
``cos_magnitude[0]``, through the quarter-wave table's address decode and an
``or4``; the next units had +0.01 ns (channelizer), +0.14 ns (range) and
+0.40 ns (excision). A fully timing-driven first placement spread one lane's
NCO across the die and gave -5.2 ns, so only the placement after scan
stitching is timing-driven.

The die grew from the planned 2810 x 2010 um because the scan swap added
13.6% of area and placement repair another 0.1 mm2; at the planned size the
placed utilization was 59.5%.

This floorplan was not kept. The first synthesis set four lanes, whose
eight macros need a redrawn floorplan.
