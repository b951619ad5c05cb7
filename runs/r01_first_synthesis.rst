========================================
Run r01: first synthesis and window size
========================================

1. Result
=========

The first synthesis of the full RTL (commit 84a14c1 and its parent) counted the cells below at
the planned 64-byte window. The count is the synthesized netlist's, with registers kept and
the instantiated clock gates kept.

==========  ===========  ==========
Unit        Cells        Registers
==========  ===========  ==========
u_xbar      18,399       3,080
u_join      19,152       4,642
u_format    8,495        4,319
u_intake    4,731        1,790
u_ring      2,666        872
u_template  1,635        801
Top         21           3
Total       55,099       15,507
==========  ===========  ==========

2. Window size
==============

The window size was swept over its accepted range on the same RTL, with the counts below.

============  ===========
Window bytes  Cells
============  ===========
48            48,706
64            55,503
80            57,910
96            61,790
============  ===========

A 48-byte window comes nearest the planned 48,000 cells, so ``WINDOW_BYTES`` is 48. The
crossbar's selection of 320 key bits from the window is about 10,000 AOI22 cells at 64 bytes,
and the 1,024 slot states of the join about 17,500, so no window size reaches 48,000 exactly.
Neither function was padded nor cut to reach it. After the timing fixes of commit 1de6c42 and
the pacing fix of commit 52c7eea the count is 49,789 (2.5% SLVT).

3. Long paths
=============

At ideal clocks before repair, the worst paths were in the join and the formatter::

    Endpoint u_join/bank_read_q[2]$_SDFF_PP0_/D, slack -209.7274
    Startpoint u_join/head_q[4]$_SDFF_PP0_/CLK, rising edge of clk
      184.6239   265.7247 v     16    49.2462   354.3184  u_join/_20566_/A -> Y (INVx1_ASAP7_75t_SL)
      121.3208   580.3851 ^     48    42.6644   217.2153  u_join/_23154_/A -> Y (OR2x2_ASAP7_75t_SL)

The head pointer decoded into a 256-to-1 selection of the slot states, and its fan-out set
the path. The fix in commit 1de6c42 keeps the head context also as a one-hot register, so the
head's state read is an AND-OR tree with no decoder, and gives the bank read address and half
select their own registers. The join's worst path went from -250 ps to -14 ps at ideal clocks,
and the total negative slack of the block from -28.6 ns to -4.2 ns.
