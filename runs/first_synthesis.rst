First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (top and all units) decided the outline. Yosys mapped the
design to low-Vt cells with the speed script of ABC and no adder map, each unit kept as a module
until mapping so that every cell carries its unit's name. The design came out at 110,477 cells,
2.6 times the planned 42,000, and 20,757 flops, twice the planned 10,300. The block writer and the
block assembler together hold more than half of the cells.

=====================  ========  =======  ===============  ===========
unit                   cells     flops    cell area (um2)  macros
=====================  ========  =======  ===============  ===========
u_intake                  3,644      811            503.2
u_vertex_window           4,282      557            561.8  4 x 128x64
u_strip_builder           6,094    1,146            871.7
u_ref_coder               8,682    1,396          1,100.3
u_block_assembler        22,501    6,189          3,322.6  4 x 128x64, 2 x 256x32
u_block_writer           36,493    5,578          4,491.5
u_tile_writer            17,202    2,648          2,249.0  4 x 256x34
u_axi_master              7,967    1,724          1,036.0
u_frame_ctrl              1,990      409            249.4
u_regs                    1,603      293            207.5
top and synchronizers        19        6              2.8
total                   110,477   20,757         14,205.5  14 (5,092 um2)
=====================  ========  =======  ===============  ===========

The tool's own summary::

    110477 1.93E+04 cells
     20757 6.05E+03   DFFHQNx1_ASAP7_75t_L
       179   46.977   ICGx1_ASAP7_75t_L
    Chip area for module '\duxbury_pbc': 19307.496680

Outline
-------

Cells and macros take 19,497 um2 in the netlist that the floorplan reads. At 52% and 5:1 the
core is 431.298 um by 86.940 um and the die, with a margin of 1.08 um, 433.458 um by 89.100 um.
This outline is fixed in the flow from here on.

The cell count stays within one and a half times the 96,000 cells of the limit file, the bound
on the synthesized netlist, but the sizes table of the specification no longer describes the design.
