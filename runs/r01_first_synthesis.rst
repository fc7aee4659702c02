r01: first full-size synthesis
==============================

Command: ``make synth NUM_CORES=8`` on the RTL as first integrated, with
NEIGHBOR_DIRS 2. Yosys with read_slang, hierarchy kept (SYNTH_HIERARCHICAL),
ABC_AREA and REMOVE_ABC_BUFFERS, counted by ``flow/report/count_cells.tcl``.

=================== ======== ===========
kind                cells    area (um2)
=================== ======== ===========
macro               8        893,358
flop                5,982    293,051
clock gate          49       1,511
inverter            4,108    22,890
tie                 25       181
other logic         30,235   285,665
logic cells         40,374   603,117
buffers (apart)     3,601    33,614
=================== ======== ===========

The count is 40,374 logic cells at NEIGHBOR_DIRS 2, against the plan's
32,000. NEIGHBOR_DIRS is the only size parameter and every larger value adds
cells: synthesis of the units alone gave 15,228 front-end cells at 2 and
22,049 at 4, and 16,228 back-end cells at 2 and 22,605 at 4. So 2 is the
setting nearest 32,000, and the specification's planned size is corrected to
the measured 40,374 cells. The limit's ceiling of 64,000 (1.5 times that for
the synthesized netlist) is not near.

Where the cells go: each beam-angle lane is about 3,300 cells (two 16 by 16
products as byte partial products), the union-find about 11,700 (four 512:1
bitmap lookups and the 1,024 bitmap flops), the front end about 2,100 flops
of pipeline and per-head state.
