r01: cell count and COLUMNS
===========================

The first synthesis of the full RTL (commit 76b341c) ran at every accepted
``COLUMNS`` value with ``make columns``, at SS with RVT and LVT, every
register kept and the instantiated clock gates kept. The count of each unit
comes from the flat netlist, whose cell names keep the unit path.

Cells (flops in brackets) by unit:

=============== =============== =============== =============== =============== ===============
Unit            2               3               4               5               6
=============== =============== =============== =============== =============== ===============
u_adapt         54,279 (8,231)  58,365 (8,789)  63,324 (9,347)  67,672 (9,905)  70,761 (10,463)
u_filter0       9,771 (2,010)   9,813 (2,010)   9,956 (2,010)   9,868 (2,010)   9,575 (2,010)
u_filter1       9,772 (2,010)   9,829 (2,010)   9,953 (2,010)   9,876 (2,010)   9,562 (2,010)
u_kernel        5,350 (1,299)   5,316 (1,299)   5,115 (1,299)   5,467 (1,299)   5,289 (1,299)
u_control       5,184 (1,134)   5,218 (1,134)   5,216 (1,134)   5,196 (1,134)   5,273 (1,134)
u_regressor     2,704 (439)     2,724 (439)     2,713 (439)     2,753 (439)     2,745 (439)
u_ingress       2,357 (817)     2,351 (817)     2,360 (817)     2,356 (817)     2,344 (817)
u_capture       1,411 (379)     1,393 (379)     1,417 (379)     1,424 (379)     1,449 (379)
u_egress        715 (269)       723 (269)       716 (269)       721 (269)       718 (269)
top             658 (6)         691 (6)         721 (6)         716 (6)         721 (6)
Total           92,201          96,423          101,491         106,049         108,437
Registers       16,594          17,152          17,710          18,268          18,826
Area (um2)      18,532.5        19,164.3        19,826.7        20,526.3        21,009.3
Estimated slack +1              +1              +1              +8              -1
=============== =============== =============== =============== =============== ===============

Area includes the 5,243.4 um2 of macros. The top's cells are the clock gates,
the reset synchronizers and the tie cells of ``scan_out``.

Decision
--------

Two columns come nearest 50,000 cells, so ``COLUMNS`` is 2 in
``flow/config.mk``. The count is still 84% over the target: each column
costs about 4,100 cells, and the rest of the adaptation engine (the RLS
engine with its six multipliers, the reciprocal and the control) holds
about 46,000 cells at any column count, against the plan's estimate of
8,000. The filter halves hold about 9,800 cells each against 9,000 planned.
The RTL's default ``COLUMNS`` is still 4, so the testbench and the
equivalence check must be given 2 as well until the RTL default changes.

Not checked
-----------

The estimated slack is the synthesis estimate, with ideal clocks. Nothing was
padded or cut to move the count.
