First synthesis and the choice of R
===================================

Synthesis of the full RTL at R = 8 (slow corner, RVT, LVT and SLVT allowed, registers kept,
clock gates inferred, scan flip-flops swapped in after the floorplan) counted 72,405 cells,
9,600 below the planned 82,000. The count by unit, from cell names in the flat netlist:

=====================  ========  =====================  ========
unit                   cells     unit                   cells
=====================  ========  =====================  ========
u_array                35,006    u_scorer               1,040
u_param_table          16,917    u_sequencer            699
u_window               6,987     u_feature_in           609
u_sorter               4,428     u_regs                 469
u_template_buffer      2,956     u_det_out              378
u_suppress             1,624     the rest               1,292
=====================  ========  =====================  ========

The array and the parameter table grow with R, by about 4,400 and 2,100 cells a row. R = 9
comes nearest 82,000, so the top's default is R = 9 (144 templates). Synthesis of the same RTL
at R = 9 counted 78,982 cells (12,860 um2 with scan flip-flops), within the size limit of
1.5 times the planned count. Nothing was padded or cut.

Outline at R = 9, from 62% starting utilization at 1.5:1 by the plan's definition (cell area
with scan flip-flops plus 16,854 um2 of macros, over the core area):

=========================  ====================
core                       268.542 x 179.010 um
die                        272.862 x 183.330 um
utilization                61.81%
line buffer                two rows of four
=========================  ====================

The core is taller than 176 um, so the line buffer stands as two rows of four along the west
edge, as the plan prefers.
