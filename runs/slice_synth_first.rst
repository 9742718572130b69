First synthesis of svd_slice
============================

The slice was synthesized at full size with ``N_ROT`` = 4, from the RTL in the
working tree, by ``make -C flow/svd_slice synth`` (Yosys 0.69, read_slang,
SS libraries, LVT, RVT and SLVT, no adder map, ``-noabc`` in the generic
stage, the speed script in ABC against 1,250 ps, clock gates from
``clockgate`` with at least 8 flops each).

Result
------

=============================  =================
figure                         value
=============================  =================
cells (standard cells)         136,123
standard-cell area             18,485 um2
flops (DFFHQNx1, LVT)          19,147
clock gates (ICGx1)            709 (697 inferred, 12 in the RTL)
SRAMs                          5 (6,880 um2 in Liberty)
SLVT share                     20.5% (limit 25%)
synthesis run time             6 min 17 s, 0.9 GB
=============================  =================

Lines from ``synth_stat.txt``::

   136128 2.54E+04 cells
    19147 5.58E+03   DFFHQNx1_ASAP7_75t_L
      709   186.07   ICGx1_ASAP7_75t_R
        5 6.88E+03   fakeram_256x128
   Chip area for module '\svd_slice': 25365.089220

The largest groups are the flops (5,580 um2), XNOR2 cells of the CORDIC
adders (18,167 cells, 2,915 um2), the carry cells (MAJ, AO21, OA21) and 9,796
BUFx2 that ABC left in. ``scripts/vt_share.py`` gives LVT 16.3%, RVT 63.3% and
SLVT 20.5% of the cells.

Diagnosis
---------

The slice is 5.7 times the requirements' estimate of 24,000 cells and 2.8
times the 48,000-cell ceiling of its limits file. The plan's inventory
(38,000 cells and 6,900 um2) is also short by a factor of 3.6 in cells and 2.7
in area. The flops alone (19,147) exceed the plan's 15,000. ``N_ROT`` is not
a way out, because the step schedule is written for four rotators and the
refresh limit excludes 2 and 3, so the count stands at ``N_ROT`` = 4.

Consequence for the floorplan
-----------------------------

The outline follows core = (18,485 + 5 x 1,404) / 0.52 = 49,050 um2, which at
1.6:1 is about 280 x 175 um in place of the planned 207 x 129 um. The top's
die grows to match (roughly 2 x 280 + 44 + 20 by 2 x 175 + 20 um).

Not checked
-----------

No timing is judged at this stage. The RTL was not yet committed by its
owners, so the count is of the working tree at the time of the run.
