First synthesis of the full RTL
===============================

``make synth`` on commit ``c3c82a1``, the first in which every unit of
``rtl/`` was present. Slow corner, flow mode of ``flow/bifpn_neck.sdc``,
4 threads, 21 s.

=====================  ==========
figure                 value
=====================  ==========
cells                  137,331
registers              21,162
cell area              2.136 mm2
macro area             3.507 mm2
worst slack            -1.555 ns
total negative slack   -528.9 ns
=====================  ==========

The slacks are synthesis' own estimate with ideal clocks and fan-out wires,
and without the SRAM clock branch, so the SRAM read paths (about 7.3 ns of
clock to output on the 1024x64 macros) show as misses here. Placement is the
first step that times them as they will be.

Cells by unit, from ``build/flow/synth/units.rpt`` (each unit without the units
kept inside it):

==============  =======  ======  ============
unit            cells    flops   area (um2)
==============  =======  ======  ============
pw_array        50,079   7,408   782,355
row_sched       43,601   7,475   695,676
fout_tx         12,052   2,764   218,646
requant         19,476     686   213,536
bifpn_neck       4,017     714    67,521
psum_buf         3,225     841    64,350
fin_rx           2,848     746    55,308
ctrl_regs          973     229    17,796
wgt_load           586     191    12,844
reg_bank           268      82     5,562
mbist_ctrl         182      26     2,720
total          137,307  21,162  2,136,313
==============  =======  ======  ============

The pointwise array with its partial-sum store and requantizer is 72,780 cells
and 1.06 mm2, close to the 1 mm2 that the plan counted. The front end in
``row_sched`` is 0.70 mm2 with 7,475 flops, and ``fout_tx`` holds its 32-entry
result FIFO in 2,764 flops. Together with the scan flops (14.5 um2 more each)
the cells come to 2.44 mm2 before placement, against the 1.8 mm2 that the plan
sized the outline for. ``doc/floorplan.rst`` takes the outline from these
figures.

Synthesis warned that a read of ``td_rows`` in ``row_sched.sv`` line 308 can
pass the end of the array, and that ``busy_functional`` in ``bifpn_neck.sv`` is
used ahead of its declaration. Neither was looked into here.
