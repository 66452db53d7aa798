Carronade-TA integration notes
==============================

Carronade-TA is one flat hard block, ``carronade_ta``, placed once in each
execution unit. It is built in ASAP7 for 800 MHz and holds fourteen
fakeram7_64x256 macros. This page tells you what the block needs from the
execution unit around it and what it delivers. The behaviour at the pins is
given in the Carronade-TA interface, and the internal plan in the
Carronade-TA specification.

The figures below come from run r18, the run of release 1.0, unless a line
says otherwise; the clock section and the port budgets give run e28's, the
last run that reached sign-off (record e28), which kept run r18's outline,
pins and grid and added keep-outs beside the macros' pin edges inside the
block. The current commit also holds column C's write merge and address
logic beside its banks' pin edges in placement, which changes no pin,
outline or grid; its layout has not been finished. The design is not yet
signed off.

Views
-----

``make handoff`` builds the views from the final database and writes them to
``build/carronade_ta/handoff`` with a manifest of their sizes and checksums.
``make handoff-check`` then reads each view back and holds its pins and
directions to the RTL's ports and its outline to the die.

====================================  =====================================================
View                                  Contents
====================================  =====================================================
``carronade_ta.gds``                  the routed block, every cell kept as an instance, in
                                      the platform's layer map
``carronade_ta.lef``                  abstract: size, pins, obstructions
``carronade_ta_slow.lib``             timing model at SS, 0.63 V, 100 C
``carronade_ta_typical.lib``          timing model at TT, 0.70 V, 25 C
``carronade_ta_fast.lib``             timing model at FF, 0.77 V, 0 C
``carronade_ta.v``                    routed netlist, scan included, without taps,
                                      fillers and decaps
``carronade_ta_pg.v``                 the same with supply pins and every physical cell
``carronade_ta.spef``                 parasitics of the routed block
``carronade_ta_func.sdc``,            constraints of the two modes, written from the final
``carronade_ta_shift.sdc``            layout
====================================  =====================================================

Note the following about the views:

- Each Liberty view is written in a session that loads only its own corner,
  from the routed database with its extracted parasitics and the functional
  constraints. The ports' driving cells and loads are left out, so that your
  own drivers and loads apply. The views carry no derates, and you apply your
  own. VDD and VSS are supply pins, and the area is that of the die.
- The platform's extraction rules have one corner, so one SPEF serves the
  three Liberty corners.
- The macro cells are empty in the GDS, because the kit has no layout for
  fakeram7_64x256. You merge the macro's layout at the chip level.
- Twelve outputs have no clock arc in the Liberty views: ``op_inst[10:0]``
  and ``op_source[1]``. They are held constant, as the interface reserves
  them.
- The SDC views refer the port budgets to a clock pin inside the block. Use
  them only with the block's netlist.

Outline and pins
----------------

The die is 198.72 x 298.08 um, so that the die itself has the 3:2 aspect,
and the LEF of run r18 has this size. The core is 194.40 x 291.60 um, with
margins of 2.16 um east, west and south and 4.32 um north, so that the
core's corner stays on the routing tracks' grid. (Run r13 had a die of
198.72 x 295.92 um, and runs r15a and r15b 3.24 um north and south, which
put the macros' pins half a track off their tracks.)

=====================  =========================
Item (um)              Run r18
=====================  =========================
die                    198.72 x 298.08
core                   194.40 x 291.60
core origin            (2.16, 2.16)
west pin band          99.36 to 198.72
east pin span          2.00 to 296.08
=====================  =========================

Every signal pin is a 0.4 um stub on the die edge, as wide as its layer's
minimum width, and stands on a track of its layer.

- The west edge carries the intake, clock, reset and scan pins, 124 in all,
  spread evenly over the middle third of the edge on M4. ``clk`` stands in
  the middle of the edge.
- The east edge carries the operand, writeback and message-return pins, 858
  in all, spread evenly over the edge less 2 um at each end. They alternate
  between M4 and M6. The dword lanes run from south to north, the three
  256-bit buses are interleaved bit by bit inside each lane, and the control
  pins stand between lanes 3 and 4.

The table gives the east pins of the 298.08 um die, with each offset
measured from the die's south edge to the centre of the pin. It is
generated from the pin order of the flow by the same rule that places the
pins. For a die 295.92 um high the rule gives the 858 east pins of run r13's
abstract exactly, and for 298.08 um those of run r15a's placed database. The
floorplan check of every run holds the placed pins to the pin order, side and
layer, but not to the offset.

.. pin table start

Generated by ``scripts/pin_table.py`` from ``flow/pin_order.txt`` for a die
298.08 um high. Edit the pin order, not this table, then run the
script again with ``--die-height 298.08 --document`` naming this page.

================  ======  ===========  =======
Pin               Side    Offset (um)  Layer
================  ======  ===========  =======
op_data[0]        east          2.172  M4
wb_data[0]        east          2.512  M6
mr_data[0]        east          2.844  M4
op_data[1]        east          3.216  M6
wb_data[1]        east          3.564  M4
mr_data[1]        east          3.856  M6
op_data[2]        east          4.236  M4
wb_data[2]        east          4.560  M6
mr_data[2]        east          4.908  M4
op_data[3]        east          5.264  M6
wb_data[3]        east          5.580  M4
mr_data[3]        east          5.968  M6
op_data[4]        east          6.300  M4
wb_data[4]        east          6.608  M6
mr_data[4]        east          6.972  M4
op_data[5]        east          7.312  M6
wb_data[5]        east          7.644  M4
mr_data[5]        east          8.016  M6
op_data[6]        east          8.364  M4
wb_data[6]        east          8.656  M6
mr_data[6]        east          9.036  M4
op_data[7]        east          9.360  M6
wb_data[7]        east          9.708  M4
mr_data[7]        east         10.064  M6
op_data[8]        east         10.380  M4
wb_data[8]        east         10.768  M6
mr_data[8]        east         11.100  M4
op_data[9]        east         11.408  M6
wb_data[9]        east         11.772  M4
mr_data[9]        east         12.112  M6
op_data[10]       east         12.444  M4
wb_data[10]       east         12.816  M6
mr_data[10]       east         13.116  M4
op_data[11]       east         13.456  M6
wb_data[11]       east         13.836  M4
mr_data[11]       east         14.160  M6
op_data[12]       east         14.508  M4
wb_data[12]       east         14.864  M6
mr_data[12]       east         15.180  M4
op_data[13]       east         15.568  M6
wb_data[13]       east         15.900  M4
mr_data[13]       east         16.208  M6
op_data[14]       east         16.572  M4
wb_data[14]       east         16.912  M6
mr_data[14]       east         17.244  M4
op_data[15]       east         17.616  M6
wb_data[15]       east         17.916  M4
mr_data[15]       east         18.256  M6
op_data[16]       east         18.636  M4
wb_data[16]       east         18.960  M6
mr_data[16]       east         19.308  M4
op_data[17]       east         19.664  M6
wb_data[17]       east         19.980  M4
mr_data[17]       east         20.368  M6
op_data[18]       east         20.700  M4
wb_data[18]       east         21.008  M6
mr_data[18]       east         21.372  M4
op_data[19]       east         21.712  M6
wb_data[19]       east         22.044  M4
mr_data[19]       east         22.416  M6
op_data[20]       east         22.716  M4
wb_data[20]       east         23.056  M6
mr_data[20]       east         23.436  M4
op_data[21]       east         23.760  M6
wb_data[21]       east         24.108  M4
mr_data[21]       east         24.464  M6
op_data[22]       east         24.780  M4
wb_data[22]       east         25.104  M6
mr_data[22]       east         25.500  M4
op_data[23]       east         25.808  M6
wb_data[23]       east         26.172  M4
mr_data[23]       east         26.512  M6
op_data[24]       east         26.844  M4
wb_data[24]       east         27.216  M6
mr_data[24]       east         27.516  M4
op_data[25]       east         27.856  M6
wb_data[25]       east         28.236  M4
mr_data[25]       east         28.560  M6
op_data[26]       east         28.908  M4
wb_data[26]       east         29.264  M6
mr_data[26]       east         29.580  M4
op_data[27]       east         29.904  M6
wb_data[27]       east         30.300  M4
mr_data[27]       east         30.608  M6
op_data[28]       east         30.972  M4
wb_data[28]       east         31.312  M6
mr_data[28]       east         31.644  M4
op_data[29]       east         32.016  M6
wb_data[29]       east         32.316  M4
mr_data[29]       east         32.656  M6
op_data[30]       east         33.036  M4
wb_data[30]       east         33.360  M6
mr_data[30]       east         33.708  M4
op_data[31]       east         34.064  M6
wb_data[31]       east         34.380  M4
mr_data[31]       east         34.704  M6
op_data[32]       east         35.052  M4
wb_data[32]       east         35.408  M6
mr_data[32]       east         35.772  M4
op_data[33]       east         36.112  M6
wb_data[33]       east         36.444  M4
mr_data[33]       east         36.816  M6
op_data[34]       east         37.116  M4
wb_data[34]       east         37.456  M6
mr_data[34]       east         37.836  M4
op_data[35]       east         38.160  M6
wb_data[35]       east         38.508  M4
mr_data[35]       east         38.864  M6
op_data[36]       east         39.180  M4
wb_data[36]       east         39.504  M6
mr_data[36]       east         39.852  M4
op_data[37]       east         40.208  M6
wb_data[37]       east         40.572  M4
mr_data[37]       east         40.912  M6
op_data[38]       east         41.244  M4
wb_data[38]       east         41.616  M6
mr_data[38]       east         41.916  M4
op_data[39]       east         42.256  M6
wb_data[39]       east         42.636  M4
mr_data[39]       east         42.960  M6
op_data[40]       east         43.308  M4
wb_data[40]       east         43.664  M6
mr_data[40]       east         43.980  M4
op_data[41]       east         44.304  M6
wb_data[41]       east         44.652  M4
mr_data[41]       east         45.008  M6
op_data[42]       east         45.372  M4
wb_data[42]       east         45.712  M6
mr_data[42]       east         46.044  M4
op_data[43]       east         46.416  M6
wb_data[43]       east         46.716  M4
mr_data[43]       east         47.056  M6
op_data[44]       east         47.436  M4
wb_data[44]       east         47.760  M6
mr_data[44]       east         48.108  M4
op_data[45]       east         48.464  M6
wb_data[45]       east         48.780  M4
mr_data[45]       east         49.104  M6
op_data[46]       east         49.452  M4
wb_data[46]       east         49.808  M6
mr_data[46]       east         50.172  M4
op_data[47]       east         50.512  M6
wb_data[47]       east         50.844  M4
mr_data[47]       east         51.216  M6
op_data[48]       east         51.516  M4
wb_data[48]       east         51.856  M6
mr_data[48]       east         52.236  M4
op_data[49]       east         52.560  M6
wb_data[49]       east         52.908  M4
mr_data[49]       east         53.264  M6
op_data[50]       east         53.580  M4
wb_data[50]       east         53.904  M6
mr_data[50]       east         54.252  M4
op_data[51]       east         54.608  M6
wb_data[51]       east         54.972  M4
mr_data[51]       east         55.312  M6
op_data[52]       east         55.644  M4
wb_data[52]       east         55.952  M6
mr_data[52]       east         56.316  M4
op_data[53]       east         56.656  M6
wb_data[53]       east         56.988  M4
mr_data[53]       east         57.360  M6
op_data[54]       east         57.708  M4
wb_data[54]       east         58.064  M6
mr_data[54]       east         58.380  M4
op_data[55]       east         58.704  M6
wb_data[55]       east         59.052  M4
mr_data[55]       east         59.408  M6
op_data[56]       east         59.772  M4
wb_data[56]       east         60.112  M6
mr_data[56]       east         60.444  M4
op_data[57]       east         60.752  M6
wb_data[57]       east         61.116  M4
mr_data[57]       east         61.456  M6
op_data[58]       east         61.788  M4
wb_data[58]       east         62.160  M6
mr_data[58]       east         62.508  M4
op_data[59]       east         62.864  M6
wb_data[59]       east         63.180  M4
mr_data[59]       east         63.504  M6
op_data[60]       east         63.852  M4
wb_data[60]       east         64.208  M6
mr_data[60]       east         64.572  M4
op_data[61]       east         64.912  M6
wb_data[61]       east         65.244  M4
mr_data[61]       east         65.552  M6
op_data[62]       east         65.916  M4
wb_data[62]       east         66.256  M6
mr_data[62]       east         66.588  M4
op_data[63]       east         66.960  M6
wb_data[63]       east         67.308  M4
mr_data[63]       east         67.664  M6
op_data[64]       east         67.980  M4
wb_data[64]       east         68.304  M6
mr_data[64]       east         68.652  M4
op_data[65]       east         69.008  M6
wb_data[65]       east         69.372  M4
mr_data[65]       east         69.712  M6
op_data[66]       east         70.044  M4
wb_data[66]       east         70.352  M6
mr_data[66]       east         70.716  M4
op_data[67]       east         71.056  M6
wb_data[67]       east         71.388  M4
mr_data[67]       east         71.760  M6
op_data[68]       east         72.108  M4
wb_data[68]       east         72.464  M6
mr_data[68]       east         72.780  M4
op_data[69]       east         73.104  M6
wb_data[69]       east         73.452  M4
mr_data[69]       east         73.808  M6
op_data[70]       east         74.172  M4
wb_data[70]       east         74.512  M6
mr_data[70]       east         74.844  M4
op_data[71]       east         75.152  M6
wb_data[71]       east         75.516  M4
mr_data[71]       east         75.856  M6
op_data[72]       east         76.188  M4
wb_data[72]       east         76.560  M6
mr_data[72]       east         76.908  M4
op_data[73]       east         77.264  M6
wb_data[73]       east         77.580  M4
mr_data[73]       east         77.904  M6
op_data[74]       east         78.252  M4
wb_data[74]       east         78.608  M6
mr_data[74]       east         78.924  M4
op_data[75]       east         79.312  M6
wb_data[75]       east         79.644  M4
mr_data[75]       east         79.952  M6
op_data[76]       east         80.316  M4
wb_data[76]       east         80.656  M6
mr_data[76]       east         80.988  M4
op_data[77]       east         81.360  M6
wb_data[77]       east         81.708  M4
mr_data[77]       east         82.064  M6
op_data[78]       east         82.380  M4
wb_data[78]       east         82.704  M6
mr_data[78]       east         83.052  M4
op_data[79]       east         83.408  M6
wb_data[79]       east         83.724  M4
mr_data[79]       east         84.112  M6
op_data[80]       east         84.444  M4
wb_data[80]       east         84.752  M6
mr_data[80]       east         85.116  M4
op_data[81]       east         85.456  M6
wb_data[81]       east         85.788  M4
mr_data[81]       east         86.160  M6
op_data[82]       east         86.508  M4
wb_data[82]       east         86.800  M6
mr_data[82]       east         87.180  M4
op_data[83]       east         87.504  M6
wb_data[83]       east         87.852  M4
mr_data[83]       east         88.208  M6
op_data[84]       east         88.524  M4
wb_data[84]       east         88.912  M6
mr_data[84]       east         89.244  M4
op_data[85]       east         89.552  M6
wb_data[85]       east         89.916  M4
mr_data[85]       east         90.256  M6
op_data[86]       east         90.588  M4
wb_data[86]       east         90.960  M6
mr_data[86]       east         91.308  M4
op_data[87]       east         91.600  M6
wb_data[87]       east         91.980  M4
mr_data[87]       east         92.304  M6
op_data[88]       east         92.652  M4
wb_data[88]       east         93.008  M6
mr_data[88]       east         93.324  M4
op_data[89]       east         93.712  M6
wb_data[89]       east         94.044  M4
mr_data[89]       east         94.352  M6
op_data[90]       east         94.716  M4
wb_data[90]       east         95.056  M6
mr_data[90]       east         95.388  M4
op_data[91]       east         95.760  M6
wb_data[91]       east         96.108  M4
mr_data[91]       east         96.400  M6
op_data[92]       east         96.780  M4
wb_data[92]       east         97.104  M6
mr_data[92]       east         97.452  M4
op_data[93]       east         97.808  M6
wb_data[93]       east         98.124  M4
mr_data[93]       east         98.512  M6
op_data[94]       east         98.844  M4
wb_data[94]       east         99.152  M6
mr_data[94]       east         99.516  M4
op_data[95]       east         99.856  M6
wb_data[95]       east        100.188  M4
mr_data[95]       east        100.560  M6
op_data[96]       east        100.860  M4
wb_data[96]       east        101.200  M6
mr_data[96]       east        101.580  M4
op_data[97]       east        101.904  M6
wb_data[97]       east        102.252  M4
mr_data[97]       east        102.608  M6
op_data[98]       east        102.924  M4
wb_data[98]       east        103.312  M6
mr_data[98]       east        103.644  M4
op_data[99]       east        103.952  M6
wb_data[99]       east        104.316  M4
mr_data[99]       east        104.656  M6
op_data[100]      east        104.988  M4
wb_data[100]      east        105.360  M6
mr_data[100]      east        105.660  M4
op_data[101]      east        106.000  M6
wb_data[101]      east        106.380  M4
mr_data[101]      east        106.704  M6
op_data[102]      east        107.052  M4
wb_data[102]      east        107.408  M6
mr_data[102]      east        107.724  M4
op_data[103]      east        108.112  M6
wb_data[103]      east        108.444  M4
mr_data[103]      east        108.752  M6
op_data[104]      east        109.116  M4
wb_data[104]      east        109.456  M6
mr_data[104]      east        109.788  M4
op_data[105]      east        110.160  M6
wb_data[105]      east        110.460  M4
mr_data[105]      east        110.800  M6
op_data[106]      east        111.180  M4
wb_data[106]      east        111.504  M6
mr_data[106]      east        111.852  M4
op_data[107]      east        112.208  M6
wb_data[107]      east        112.524  M4
mr_data[107]      east        112.848  M6
op_data[108]      east        113.244  M4
wb_data[108]      east        113.552  M6
mr_data[108]      east        113.916  M4
op_data[109]      east        114.256  M6
wb_data[109]      east        114.588  M4
mr_data[109]      east        114.960  M6
op_data[110]      east        115.260  M4
wb_data[110]      east        115.600  M6
mr_data[110]      east        115.980  M4
op_data[111]      east        116.304  M6
wb_data[111]      east        116.652  M4
mr_data[111]      east        117.008  M6
op_data[112]      east        117.324  M4
wb_data[112]      east        117.648  M6
mr_data[112]      east        118.044  M4
op_data[113]      east        118.352  M6
wb_data[113]      east        118.716  M4
mr_data[113]      east        119.056  M6
op_data[114]      east        119.388  M4
wb_data[114]      east        119.760  M6
mr_data[114]      east        120.060  M4
op_data[115]      east        120.400  M6
wb_data[115]      east        120.780  M4
mr_data[115]      east        121.104  M6
op_data[116]      east        121.452  M4
wb_data[116]      east        121.808  M6
mr_data[116]      east        122.124  M4
op_data[117]      east        122.448  M6
wb_data[117]      east        122.796  M4
mr_data[117]      east        123.152  M6
op_data[118]      east        123.516  M4
wb_data[118]      east        123.856  M6
mr_data[118]      east        124.188  M4
op_data[119]      east        124.560  M6
wb_data[119]      east        124.860  M4
mr_data[119]      east        125.200  M6
op_data[120]      east        125.580  M4
wb_data[120]      east        125.904  M6
mr_data[120]      east        126.252  M4
op_data[121]      east        126.608  M6
wb_data[121]      east        126.924  M4
mr_data[121]      east        127.248  M6
op_data[122]      east        127.596  M4
wb_data[122]      east        127.952  M6
mr_data[122]      east        128.316  M4
op_data[123]      east        128.656  M6
wb_data[123]      east        128.988  M4
mr_data[123]      east        129.360  M6
op_data[124]      east        129.660  M4
wb_data[124]      east        130.000  M6
mr_data[124]      east        130.380  M4
op_data[125]      east        130.704  M6
wb_data[125]      east        131.052  M4
mr_data[125]      east        131.408  M6
op_data[126]      east        131.724  M4
wb_data[126]      east        132.048  M6
mr_data[126]      east        132.396  M4
op_data[127]      east        132.752  M6
wb_data[127]      east        133.116  M4
mr_data[127]      east        133.456  M6
op_valid          east        133.788  M4
op_thread[0]      east        134.160  M6
op_thread[1]      east        134.460  M4
op_thread[2]      east        134.800  M6
op_source[0]      east        135.180  M4
op_source[1]      east        135.504  M6
op_half           east        135.852  M4
op_last           east        136.208  M6
op_inst[0]        east        136.524  M4
op_inst[1]        east        136.848  M6
op_inst[2]        east        137.196  M4
op_inst[3]        east        137.552  M6
op_inst[4]        east        137.916  M4
op_inst[5]        east        138.256  M6
op_inst[6]        east        138.588  M4
op_inst[7]        east        138.960  M6
op_inst[8]        east        139.260  M4
op_inst[9]        east        139.600  M6
op_inst[10]       east        139.980  M4
op_inst[11]       east        140.304  M6
op_inst[12]       east        140.652  M4
op_inst[13]       east        141.008  M6
op_inst[14]       east        141.324  M4
op_inst[15]       east        141.648  M6
op_inst[16]       east        141.996  M4
op_inst[17]       east        142.352  M6
op_inst[18]       east        142.716  M4
op_inst[19]       east        143.056  M6
op_inst[20]       east        143.388  M4
op_inst[21]       east        143.696  M6
op_inst[22]       east        144.060  M4
op_inst[23]       east        144.400  M6
op_inst[24]       east        144.732  M4
op_inst[25]       east        145.104  M6
op_inst[26]       east        145.452  M4
op_inst[27]       east        145.808  M6
op_inst[28]       east        146.124  M4
op_inst[29]       east        146.448  M6
op_inst[30]       east        146.796  M4
op_inst[31]       east        147.152  M6
op_inst[32]       east        147.516  M4
op_inst[33]       east        147.856  M6
op_inst[34]       east        148.188  M4
op_inst[35]       east        148.496  M6
op_inst[36]       east        148.860  M4
op_inst[37]       east        149.200  M6
op_inst[38]       east        149.532  M4
op_inst[39]       east        149.904  M6
op_credit         east        150.252  M4
wb_valid          east        150.608  M6
wb_thread[0]      east        150.924  M4
wb_thread[1]      east        151.248  M6
wb_thread[2]      east        151.596  M4
wb_reg[0]         east        151.952  M6
wb_reg[1]         east        152.316  M4
wb_reg[2]         east        152.656  M6
wb_reg[3]         east        152.988  M4
wb_reg[4]         east        153.296  M6
wb_reg[5]         east        153.660  M4
wb_reg[6]         east        154.000  M6
wb_dword_en[0]    east        154.332  M4
wb_dword_en[1]    east        154.704  M6
wb_dword_en[2]    east        155.052  M4
wb_dword_en[3]    east        155.408  M6
wb_dword_en[4]    east        155.724  M4
wb_dword_en[5]    east        156.048  M6
wb_dword_en[6]    east        156.396  M4
wb_dword_en[7]    east        156.752  M6
mr_valid          east        157.116  M4
mr_ready          east        157.456  M6
mr_thread[0]      east        157.788  M4
mr_thread[1]      east        158.096  M6
mr_thread[2]      east        158.460  M4
mr_reg[0]         east        158.800  M6
mr_reg[1]         east        159.132  M4
mr_reg[2]         east        159.504  M6
mr_reg[3]         east        159.852  M4
mr_reg[4]         east        160.208  M6
mr_reg[5]         east        160.524  M4
mr_reg[6]         east        160.848  M6
mr_tag[0]         east        161.196  M4
mr_tag[1]         east        161.552  M6
mr_dword_en[0]    east        161.916  M4
mr_dword_en[1]    east        162.256  M6
mr_dword_en[2]    east        162.588  M4
mr_dword_en[3]    east        162.896  M6
mr_dword_en[4]    east        163.260  M4
mr_dword_en[5]    east        163.600  M6
mr_dword_en[6]    east        163.932  M4
mr_dword_en[7]    east        164.304  M6
op_data[128]      east        164.652  M4
wb_data[128]      east        165.008  M6
mr_data[128]      east        165.324  M4
op_data[129]      east        165.648  M6
wb_data[129]      east        165.996  M4
mr_data[129]      east        166.352  M6
op_data[130]      east        166.668  M4
wb_data[130]      east        167.056  M6
mr_data[130]      east        167.388  M4
op_data[131]      east        167.696  M6
wb_data[131]      east        168.060  M4
mr_data[131]      east        168.400  M6
op_data[132]      east        168.732  M4
wb_data[132]      east        169.104  M6
mr_data[132]      east        169.452  M4
op_data[133]      east        169.808  M6
wb_data[133]      east        170.124  M4
mr_data[133]      east        170.448  M6
op_data[134]      east        170.796  M4
wb_data[134]      east        171.152  M6
mr_data[134]      east        171.468  M4
op_data[135]      east        171.856  M6
wb_data[135]      east        172.188  M4
mr_data[135]      east        172.496  M6
op_data[136]      east        172.860  M4
wb_data[136]      east        173.200  M6
mr_data[136]      east        173.532  M4
op_data[137]      east        173.904  M6
wb_data[137]      east        174.252  M4
mr_data[137]      east        174.544  M6
op_data[138]      east        174.924  M4
wb_data[138]      east        175.248  M6
mr_data[138]      east        175.596  M4
op_data[139]      east        175.952  M6
wb_data[139]      east        176.268  M4
mr_data[139]      east        176.656  M6
op_data[140]      east        176.988  M4
wb_data[140]      east        177.296  M6
mr_data[140]      east        177.660  M4
op_data[141]      east        178.000  M6
wb_data[141]      east        178.332  M4
mr_data[141]      east        178.704  M6
op_data[142]      east        179.052  M4
wb_data[142]      east        179.344  M6
mr_data[142]      east        179.724  M4
op_data[143]      east        180.048  M6
wb_data[143]      east        180.396  M4
mr_data[143]      east        180.752  M6
op_data[144]      east        181.068  M4
wb_data[144]      east        181.456  M6
mr_data[144]      east        181.788  M4
op_data[145]      east        182.096  M6
wb_data[145]      east        182.460  M4
mr_data[145]      east        182.800  M6
op_data[146]      east        183.132  M4
wb_data[146]      east        183.504  M6
mr_data[146]      east        183.852  M4
op_data[147]      east        184.144  M6
wb_data[147]      east        184.524  M4
mr_data[147]      east        184.848  M6
op_data[148]      east        185.196  M4
wb_data[148]      east        185.552  M6
mr_data[148]      east        185.868  M4
op_data[149]      east        186.256  M6
wb_data[149]      east        186.588  M4
mr_data[149]      east        186.896  M6
op_data[150]      east        187.260  M4
wb_data[150]      east        187.600  M6
mr_data[150]      east        187.932  M4
op_data[151]      east        188.304  M6
wb_data[151]      east        188.604  M4
mr_data[151]      east        188.944  M6
op_data[152]      east        189.324  M4
wb_data[152]      east        189.648  M6
mr_data[152]      east        189.996  M4
op_data[153]      east        190.352  M6
wb_data[153]      east        190.668  M4
mr_data[153]      east        191.056  M6
op_data[154]      east        191.388  M4
wb_data[154]      east        191.696  M6
mr_data[154]      east        192.060  M4
op_data[155]      east        192.400  M6
wb_data[155]      east        192.732  M4
mr_data[155]      east        193.104  M6
op_data[156]      east        193.404  M4
wb_data[156]      east        193.744  M6
mr_data[156]      east        194.124  M4
op_data[157]      east        194.448  M6
wb_data[157]      east        194.796  M4
mr_data[157]      east        195.152  M6
op_data[158]      east        195.468  M4
wb_data[158]      east        195.856  M6
mr_data[158]      east        196.188  M4
op_data[159]      east        196.496  M6
wb_data[159]      east        196.860  M4
mr_data[159]      east        197.200  M6
op_data[160]      east        197.532  M4
wb_data[160]      east        197.904  M6
mr_data[160]      east        198.204  M4
op_data[161]      east        198.544  M6
wb_data[161]      east        198.924  M4
mr_data[161]      east        199.248  M6
op_data[162]      east        199.596  M4
wb_data[162]      east        199.952  M6
mr_data[162]      east        200.268  M4
op_data[163]      east        200.592  M6
wb_data[163]      east        200.988  M4
mr_data[163]      east        201.296  M6
op_data[164]      east        201.660  M4
wb_data[164]      east        202.000  M6
mr_data[164]      east        202.332  M4
op_data[165]      east        202.704  M6
wb_data[165]      east        203.004  M4
mr_data[165]      east        203.344  M6
op_data[166]      east        203.724  M4
wb_data[166]      east        204.048  M6
mr_data[166]      east        204.396  M4
op_data[167]      east        204.752  M6
wb_data[167]      east        205.068  M4
mr_data[167]      east        205.392  M6
op_data[168]      east        205.788  M4
wb_data[168]      east        206.096  M6
mr_data[168]      east        206.460  M4
op_data[169]      east        206.800  M6
wb_data[169]      east        207.132  M4
mr_data[169]      east        207.504  M6
op_data[170]      east        207.804  M4
wb_data[170]      east        208.144  M6
mr_data[170]      east        208.524  M4
op_data[171]      east        208.848  M6
wb_data[171]      east        209.196  M4
mr_data[171]      east        209.552  M6
op_data[172]      east        209.868  M4
wb_data[172]      east        210.192  M6
mr_data[172]      east        210.540  M4
op_data[173]      east        210.896  M6
wb_data[173]      east        211.260  M4
mr_data[173]      east        211.600  M6
op_data[174]      east        211.932  M4
wb_data[174]      east        212.304  M6
mr_data[174]      east        212.604  M4
op_data[175]      east        212.944  M6
wb_data[175]      east        213.324  M4
mr_data[175]      east        213.648  M6
op_data[176]      east        213.996  M4
wb_data[176]      east        214.352  M6
mr_data[176]      east        214.668  M4
op_data[177]      east        214.992  M6
wb_data[177]      east        215.340  M4
mr_data[177]      east        215.696  M6
op_data[178]      east        216.060  M4
wb_data[178]      east        216.400  M6
mr_data[178]      east        216.732  M4
op_data[179]      east        217.104  M6
wb_data[179]      east        217.404  M4
mr_data[179]      east        217.744  M6
op_data[180]      east        218.124  M4
wb_data[180]      east        218.448  M6
mr_data[180]      east        218.796  M4
op_data[181]      east        219.152  M6
wb_data[181]      east        219.468  M4
mr_data[181]      east        219.792  M6
op_data[182]      east        220.140  M4
wb_data[182]      east        220.496  M6
mr_data[182]      east        220.860  M4
op_data[183]      east        221.200  M6
wb_data[183]      east        221.532  M4
mr_data[183]      east        221.904  M6
op_data[184]      east        222.204  M4
wb_data[184]      east        222.544  M6
mr_data[184]      east        222.924  M4
op_data[185]      east        223.248  M6
wb_data[185]      east        223.596  M4
mr_data[185]      east        223.952  M6
op_data[186]      east        224.268  M4
wb_data[186]      east        224.592  M6
mr_data[186]      east        224.940  M4
op_data[187]      east        225.296  M6
wb_data[187]      east        225.660  M4
mr_data[187]      east        226.000  M6
op_data[188]      east        226.332  M4
wb_data[188]      east        226.704  M6
mr_data[188]      east        227.004  M4
op_data[189]      east        227.344  M6
wb_data[189]      east        227.724  M4
mr_data[189]      east        228.048  M6
op_data[190]      east        228.396  M4
wb_data[190]      east        228.752  M6
mr_data[190]      east        229.068  M4
op_data[191]      east        229.392  M6
wb_data[191]      east        229.740  M4
mr_data[191]      east        230.096  M6
op_data[192]      east        230.460  M4
wb_data[192]      east        230.800  M6
mr_data[192]      east        231.132  M4
op_data[193]      east        231.440  M6
wb_data[193]      east        231.804  M4
mr_data[193]      east        232.144  M6
op_data[194]      east        232.476  M4
wb_data[194]      east        232.848  M6
mr_data[194]      east        233.196  M4
op_data[195]      east        233.552  M6
wb_data[195]      east        233.868  M4
mr_data[195]      east        234.192  M6
op_data[196]      east        234.540  M4
wb_data[196]      east        234.896  M6
mr_data[196]      east        235.260  M4
op_data[197]      east        235.600  M6
wb_data[197]      east        235.932  M4
mr_data[197]      east        236.240  M6
op_data[198]      east        236.604  M4
wb_data[198]      east        236.944  M6
mr_data[198]      east        237.276  M4
op_data[199]      east        237.648  M6
wb_data[199]      east        237.996  M4
mr_data[199]      east        238.352  M6
op_data[200]      east        238.668  M4
wb_data[200]      east        238.992  M6
mr_data[200]      east        239.340  M4
op_data[201]      east        239.696  M6
wb_data[201]      east        240.060  M4
mr_data[201]      east        240.400  M6
op_data[202]      east        240.732  M4
wb_data[202]      east        241.040  M6
mr_data[202]      east        241.404  M4
op_data[203]      east        241.744  M6
wb_data[203]      east        242.076  M4
mr_data[203]      east        242.448  M6
op_data[204]      east        242.796  M4
wb_data[204]      east        243.152  M6
mr_data[204]      east        243.468  M4
op_data[205]      east        243.792  M6
wb_data[205]      east        244.140  M4
mr_data[205]      east        244.496  M6
op_data[206]      east        244.860  M4
wb_data[206]      east        245.200  M6
mr_data[206]      east        245.532  M4
op_data[207]      east        245.840  M6
wb_data[207]      east        246.204  M4
mr_data[207]      east        246.544  M6
op_data[208]      east        246.876  M4
wb_data[208]      east        247.248  M6
mr_data[208]      east        247.596  M4
op_data[209]      east        247.952  M6
wb_data[209]      east        248.268  M4
mr_data[209]      east        248.592  M6
op_data[210]      east        248.940  M4
wb_data[210]      east        249.296  M6
mr_data[210]      east        249.660  M4
op_data[211]      east        250.000  M6
wb_data[211]      east        250.332  M4
mr_data[211]      east        250.640  M6
op_data[212]      east        251.004  M4
wb_data[212]      east        251.344  M6
mr_data[212]      east        251.676  M4
op_data[213]      east        252.048  M6
wb_data[213]      east        252.396  M4
mr_data[213]      east        252.752  M6
op_data[214]      east        253.068  M4
wb_data[214]      east        253.392  M6
mr_data[214]      east        253.740  M4
op_data[215]      east        254.096  M6
wb_data[215]      east        254.412  M4
mr_data[215]      east        254.800  M6
op_data[216]      east        255.132  M4
wb_data[216]      east        255.440  M6
mr_data[216]      east        255.804  M4
op_data[217]      east        256.144  M6
wb_data[217]      east        256.476  M4
mr_data[217]      east        256.848  M6
op_data[218]      east        257.196  M4
wb_data[218]      east        257.552  M6
mr_data[218]      east        257.868  M4
op_data[219]      east        258.192  M6
wb_data[219]      east        258.540  M4
mr_data[219]      east        258.896  M6
op_data[220]      east        259.212  M4
wb_data[220]      east        259.600  M6
mr_data[220]      east        259.932  M4
op_data[221]      east        260.240  M6
wb_data[221]      east        260.604  M4
mr_data[221]      east        260.944  M6
op_data[222]      east        261.276  M4
wb_data[222]      east        261.648  M6
mr_data[222]      east        261.996  M4
op_data[223]      east        262.288  M6
wb_data[223]      east        262.668  M4
mr_data[223]      east        262.992  M6
op_data[224]      east        263.340  M4
wb_data[224]      east        263.696  M6
mr_data[224]      east        264.012  M4
op_data[225]      east        264.400  M6
wb_data[225]      east        264.732  M4
mr_data[225]      east        265.040  M6
op_data[226]      east        265.404  M4
wb_data[226]      east        265.744  M6
mr_data[226]      east        266.076  M4
op_data[227]      east        266.448  M6
wb_data[227]      east        266.796  M4
mr_data[227]      east        267.088  M6
op_data[228]      east        267.468  M4
wb_data[228]      east        267.792  M6
mr_data[228]      east        268.140  M4
op_data[229]      east        268.496  M6
wb_data[229]      east        268.812  M4
mr_data[229]      east        269.200  M6
op_data[230]      east        269.532  M4
wb_data[230]      east        269.840  M6
mr_data[230]      east        270.204  M4
op_data[231]      east        270.544  M6
wb_data[231]      east        270.876  M4
mr_data[231]      east        271.248  M6
op_data[232]      east        271.596  M4
wb_data[232]      east        271.888  M6
mr_data[232]      east        272.268  M4
op_data[233]      east        272.592  M6
wb_data[233]      east        272.940  M4
mr_data[233]      east        273.296  M6
op_data[234]      east        273.612  M4
wb_data[234]      east        274.000  M6
mr_data[234]      east        274.332  M4
op_data[235]      east        274.640  M6
wb_data[235]      east        275.004  M4
mr_data[235]      east        275.344  M6
op_data[236]      east        275.676  M4
wb_data[236]      east        276.048  M6
mr_data[236]      east        276.348  M4
op_data[237]      east        276.688  M6
wb_data[237]      east        277.068  M4
mr_data[237]      east        277.392  M6
op_data[238]      east        277.740  M4
wb_data[238]      east        278.096  M6
mr_data[238]      east        278.412  M4
op_data[239]      east        278.800  M6
wb_data[239]      east        279.132  M4
mr_data[239]      east        279.440  M6
op_data[240]      east        279.804  M4
wb_data[240]      east        280.144  M6
mr_data[240]      east        280.476  M4
op_data[241]      east        280.848  M6
wb_data[241]      east        281.148  M4
mr_data[241]      east        281.488  M6
op_data[242]      east        281.868  M4
wb_data[242]      east        282.192  M6
mr_data[242]      east        282.540  M4
op_data[243]      east        282.896  M6
wb_data[243]      east        283.212  M4
mr_data[243]      east        283.600  M6
op_data[244]      east        283.932  M4
wb_data[244]      east        284.240  M6
mr_data[244]      east        284.604  M4
op_data[245]      east        284.944  M6
wb_data[245]      east        285.276  M4
mr_data[245]      east        285.648  M6
op_data[246]      east        285.948  M4
wb_data[246]      east        286.288  M6
mr_data[246]      east        286.668  M4
op_data[247]      east        286.992  M6
wb_data[247]      east        287.340  M4
mr_data[247]      east        287.696  M6
op_data[248]      east        288.012  M4
wb_data[248]      east        288.400  M6
mr_data[248]      east        288.732  M4
op_data[249]      east        289.040  M6
wb_data[249]      east        289.404  M4
mr_data[249]      east        289.744  M6
op_data[250]      east        290.076  M4
wb_data[250]      east        290.448  M6
mr_data[250]      east        290.748  M4
op_data[251]      east        291.088  M6
wb_data[251]      east        291.468  M4
mr_data[251]      east        291.792  M6
op_data[252]      east        292.140  M4
wb_data[252]      east        292.496  M6
mr_data[252]      east        292.812  M4
op_data[253]      east        293.136  M6
wb_data[253]      east        293.532  M4
mr_data[253]      east        293.840  M6
op_data[254]      east        294.204  M4
wb_data[254]      east        294.544  M6
mr_data[254]      east        294.876  M4
op_data[255]      east        295.248  M6
wb_data[255]      east        295.548  M4
mr_data[255]      east        295.888  M6
================  ======  ===========  =======

.. pin table end

Supply pins and grid
--------------------

The supply pins are the block's M9 straps, which run north to south over the
core height.

=================  =====  ==========  ===========================  ==============
Run                Net    Width (um)  Left edges (um)              Extent (um)
=================  =====  ==========  ===========================  ==============
r18                VSS    1.8         5.36 + 20k, k = 0 to 9       y 2.151 to
                                                                     293.769
r18                VDD    1.8         15.36 + 20k, k = 0 to 9      y 2.151 to
                                                                     293.769
=================  =====  ==========  ===========================  ==============

Your grid must meet VDD and VSS on M9 at the strap positions of the run that
you integrate. Either run your own M9 straps of the same net over the block's
straps, at least as wide, or reach them from the layer above through V9.
The block's grid below M9 (M1 and M2 rails, M5 and M6 straps, M7 and M8 mesh)
is its own, and it joins the macros' supply pins on M4.

Keep-outs and layers
--------------------

The LEF blocks M1 to M7 over the whole die and M8 where the block's own supply
straps run, so do not route or place straps on M1 to M7 over the block. M8 is
free between the block's straps and M9 between its supply pins. The block
needs no halo beyond its die, because its cells stay inside the core. Leave
room east of the block for the wires of the east pins, which arrive at a mean
pitch of 0.34 um.

=============  ================================================================
Layer          Use inside the block
=============  ================================================================
M1, M2         standard-cell rails, M2 also signals
M2 to M7       signals
M4, M6         pins (M4 only on the west edge)
M5             macro supply straps; the clock tree in runs up to r23
M6, M7         clock tree from commit 85f695f on
M5 to M8       supply straps and mesh
M9             supply pins
=============  ================================================================

Clock
-----

``clk`` is the only clock pin. It carries ``core_clk`` at 1.25 ns in the
functional mode and ``scan_clk`` at 10 ns in the shift mode, through one
clock tree. The block has no generated or asynchronous clock.

=============================================  ======  ======  ======
Figure (ps, run e28)                           SS      TT      FF
=============================================  ======  ======  ======
flip-flop insertion delay, least               451.4   -       247.9
flip-flop insertion delay, mean                490.7   -       273.4
flip-flop insertion delay, greatest            549.4   -       330.3
mean clock arrival at the port registers       483.9   346.3   270.0
largest port register offset from that mean    37.1    26.0    22.2
clock tree path of the Liberty view, min       345.9   262.3   211.1
clock tree path of the Liberty view, max       487.2   378.7   317.2
=============================================  ======  ======  ======

The clock report measures the flip-flops' insertion delay at SS and FF only.
The Liberty rows give the least of the rising and falling values of the
minimum path and the greatest of the maximum path.

Quote the block to your clock tree with the mean clock arrival at its port
registers as the latency of ``clk``: 483.9 ps at SS, 346.3 ps at TT and
270.0 ps at FF (run e28). The port budgets below count from that arrival, so
a tree that balances ``clk`` with this latency sees the budgets as they are
specified. Each port register may be clocked up to 62.5 ps from the mean, and
in run e28 every one of the 1,042 port registers was within 37.1 ps of it.
The flip-flop skew of 98.0 ps at SS and 82.4 ps at FF is internal to the
block, inside its own bound of 100 ps.

Reset
-----

``rst_n`` must be held low for at least 16 rising edges of ``clk``. Assert it
together with the dispatcher, the execution pipe and the message unit, which
must drop their outstanding traffic, because writebacks and returns issued
before a reset refer to slots that the reset has cleared. ``rst_n`` may change
at any time relative to ``clk``. It passes through a four-stage synchroniser,
and its path from the pin to the first stage is bounded at 625 ps and has no
hold check. The edges at which each port falls and recovers are given in the
Carronade-TA interface, section "Reset".

Port budgets
------------

Every input other than scan_en is captured by a register next to its pin, and
every output leaves a register next to its pin. scan_en fans out to the SE pin
of every scan flip-flop and the test enable of every clock gate. The budget of
a port is the time that the execution unit may take outside the block,
counted from the mean clock arrival at the port registers.

============================================  ==============  ===============================
Ports                                         Budget (max)    What you must meet
============================================  ==============  ===============================
``in_*``                                      625 ps          inputs at the pin within
                                                              625 ps, outputs captured within
                                                              625 ps of leaving the pin
``op_credit``                                 440 ps          at the pin within 440 ps
``op_*`` outputs                              440 ps          captured within 440 ps
``wb_*``, ``mr_*`` inputs                     500 ps          at the pin within 500 ps
``mr_ready``                                  500 ps          captured within 500 ps
``scan_in``, ``scan_out`` (functional mode)   625 ps          as for ``in_*``
``scan_en`` (functional mode)                 none            constant 0
every port (shift mode)                       5 ns            half the shift period
============================================  ==============  ===============================

The minimum outside delay is 0 on every port, so an input must not change
before the mean clock arrival at the port registers, and your capture of an
output must need no hold time beyond it. The budgets include your own clock
skew to the block. The block's constraints assume a BUFx2_ASAP7_75t_R driving
each input and 5 fF on each output. If your drivers are weaker or your loads
heavier, time the ports with the Liberty views, which carry neither.

The Liberty views are written for functional mode and carry no arc from
scan_en, so you time scan_en by its budget alone. In shift mode it must reach
the pin within 5 ns of the mean ``scan_clk`` arrival at the port registers and
must not change before that arrival. In functional mode it must be a constant
0. The block's own side, from the pin to every SE pin and clock-gate test
enable, is timed against ``scan_clk`` by the shift mode's sign-off.

In run e28 setup and hold are met at every corner in both modes: setup by
0.7 ps at SS in the functional mode, on paths inside the block from the
write scheduler to the scoreboard, and hold by 3.1 ps at SS and 4.3 ps at
FF. The shift mode's sign-off met every path from scan_en. Every input has
a port buffer, and the floorplan check holds it. The block is not signed
off, because its routing has four markers inside it (three shorts at one
macro's pin edge); they do not change what you must meet.

Operating modes
---------------

==========  ==========  ===========  ============  ===================================
Mode        Clock       Period       scan_en       Use
==========  ==========  ===========  ============  ===================================
``func``    core_clk    1.25 ns      held at 0     normal operation
``shift``   scan_clk    10 ns        high, timed   scan load and unload
==========  ==========  ===========  ============  ===================================

Shift mode is the condition in which scan_en is high. Its constraints leave
scan_en free, so that its 5 ns input delay times the SE pin of every scan
flip-flop and the test enable of every clock gate against ``scan_clk``. The
functional constraints hold scan_en at 0, and you must keep it there (see
"Port budgets"). The clock gates inside the block take scan_en
as their test enable, so every gated clock runs during shift.

Scan chains
-----------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, both on the west
edge. In run r18 they hold the 7,550 scan flip-flops, and the four flip-flops
of the reset synchroniser are on no chain. Every scan port has a port buffer.

=====  ======  =====  ======  =====  ======  =====  ======
Chain  Length  Chain  Length  Chain  Length  Chain  Length
=====  ======  =====  ======  =====  ======  =====  ======
0      943     2      944     4      943     6      944
1      944     3      944     5      944     7      944
=====  ======  =====  ======  =====  ======  =====  ======

One load takes 944 shift clocks, or 9.44 us at 100 MHz. The order is set by
the layout and changes with every run. Chain i takes the i-th eighth of the
flip-flops counted from the south, grouped by clock gate from west to east
and snaked through 10 um columns inside each group. Read the order from the
netlist view by tracing each chain from ``scan_in[i]`` through the SI pins.

Each scan flip-flop has only an inverted output, so every stage inverts. A
chain of odd length, chains 0 and 4 in run r18, delivers its input inverted at
``scan_out[i]``, and your pattern tool must follow the netlist.

The block has one clock and no latches, so the chains have no lock-up
latches. Hold inside the chains is repaired and timed in the shift mode on the
same clock tree. If you join a block chain to another block's chain, put a
lock-up latch at the join whenever the two clock arrivals differ by more than
the hold margin there, since the block's scan ports leave hold to you.

Power
-----

The supply is VDD and VSS at one voltage. On the bench's workload at TT, the
block draws 100.4 mW (run r18), about 143 mA at 0.70 V, of which 74.7 mW is in
the macros and 2.0 mW is leakage. The macros' share comes from their
typical-only view, and the drop analysis takes each macro at 3 mW, so the
power, the current and the drop are estimates.

The static drop of the block's own grid, with ideal supplies at its M9 pins and
every macro at 3 mW, was 0.69% on VDD and 0.87% on VSS in run r18, against the
limit of 3% per rail (estimate). The worst point of VSS is at a clock leaf
buffer beside column C, at x 127 um, y 147 um. The drop of your grid up to the M9 pins adds to it, so
the execution unit's budget must leave room for the block's share.

Neighbours' obligations
-----------------------

These rules are part of the interface and the block relies on them.

- The dispatcher sends an instruction for a thread only while it holds an
  intake credit for that thread, and starts with two per thread.
- The operand receiver holds at least 8 beats for the full rate. The block
  starts with 12 credits.
- The execution pipe returns exactly one writeback for each destination
  register, never before the edge after the instruction's last beat.
- The message unit returns exactly one beat for each response register, with
  the tag that the send carried, never before the edge after the send's last
  beat.
