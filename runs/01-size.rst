Run 1: cell count and the requantizer's width
=============================================

The requantizer's width ``RQ_LANES`` sets the size. The specification plans
about 50,000 cells and accepts 4 to 8 coefficients a cycle. Only 4 and 8
divide a block's 16 coefficients into whole groups, so those two were
synthesized at full size, at SS with the functional constraints, on the RTL
of commit 3598648.

=========  ======  =========  ===============  ==============================
RQ_LANES   Cells   Registers  Area (um2)       Synthesis's estimate at 1.176 ns
=========  ======  =========  ===============  ==============================
4          55,086  9,281      16,670           missed by 59 ps
8          68,110  9,778      18,205           missed by 62 ps
=========  ======  =========  ===============  ==============================

Four lanes come nearest to 50,000 and are kept. The outline was fixed from
the first full synthesis at four lanes (54,128 cells, 7,309 um2 of cells and
9,292 um2 of macros). Eight lanes would save two cycles a block, which the
420-cycle budget does not need (the loop is 24 cycles and the macroblock
interval 392 at four lanes).

Area includes the 9,292 um2 of the ten macros. Both counts include the 1,664 flops of the lambda tables in the fabric
domain, which the plan had not counted (registers and crossing come to about
8,300 cells against 3,500 planned).
