# ============================================================================
# eco2_gates.txt
# Gate-level patch of ECO 2 in spare cells
# ============================================================================

# One gate a line: spare cell, output net, input pins. An input takes the new
# net of an earlier line, or INSTANCE/PIN for the net on that pin in release
# 1.2, with registers named as in the synthesized netlist up to the '$'.
# Inputs that are not listed stay on the island's tie net, which is low.
# load=INSTANCE/PIN moves that pin of release 1.2 onto the gate's output.

# TIMEOUT is not zero. The registers hold the inverted bits on QN, which is
# high for a clear bit, so an AND of two QN pins gives "both bits clear" and
# a NAND of two such flags "one of them set". AO21 with B low and OA21 with
# A2 low are ANDs, and AOI22 with B1 and B2 low is a NAND. Bits 0 to 6 and 7
# to 13 each form a tree of six gates, which one island holds.
AND2x2_ASAP7_75t_R   timeout_zero_0_1    A=u_ring.u_core.timeout[0]/QN   B=u_ring.u_core.timeout[1]/QN
AO21x1_ASAP7_75t_R   timeout_zero_2_3    A1=u_ring.u_core.timeout[2]/QN  A2=u_ring.u_core.timeout[3]/QN
OA21x2_ASAP7_75t_R   timeout_zero_4_5    A1=u_ring.u_core.timeout[4]/QN  B=u_ring.u_core.timeout[5]/QN
NAND2x1_ASAP7_75t_R  timeout_any_0_3     A=timeout_zero_0_1              B=timeout_zero_2_3
NAND2x1_ASAP7_75t_R  timeout_any_4_6     A=timeout_zero_4_5              B=u_ring.u_core.timeout[6]/QN
NOR2x1_ASAP7_75t_R   timeout_zero_0_6    A=timeout_any_0_3               B=timeout_any_4_6

AND2x2_ASAP7_75t_R   timeout_zero_7_8    A=u_ring.u_core.timeout[7]/QN   B=u_ring.u_core.timeout[8]/QN
AO21x1_ASAP7_75t_R   timeout_zero_9_10   A1=u_ring.u_core.timeout[9]/QN  A2=u_ring.u_core.timeout[10]/QN
OA21x2_ASAP7_75t_R   timeout_zero_11_12  A1=u_ring.u_core.timeout[11]/QN B=u_ring.u_core.timeout[12]/QN
NAND2x1_ASAP7_75t_R  timeout_any_7_10    A=timeout_zero_7_8              B=timeout_zero_9_10
NAND2x1_ASAP7_75t_R  timeout_any_11_13   A=timeout_zero_11_12            B=u_ring.u_core.timeout[13]/QN
NOR2x1_ASAP7_75t_R   timeout_zero_7_13   A=timeout_any_7_10              B=timeout_any_11_13

AOI22x1_ASAP7_75t_R  timeout_nonzero     A1=timeout_zero_0_6             A2=timeout_zero_7_13

# The last timer stage before the timeout decision, gated
AND2x2_ASAP7_75t_R   timer_ready2_next   A=u_join.timer_ready2_q/D       B=timeout_nonzero  load=u_join.timer_ready2_q/D
