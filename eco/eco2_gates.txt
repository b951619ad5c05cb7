# ============================================================================
# eco2_gates.txt
# Gate-level patch of ECO 2 in spare cells
# ============================================================================

# One gate a line: spare cell, output net, input pins. An input takes the new
# net of an earlier line, or INSTANCE/PIN for the net on that pin in release
# 1.2, with registers named as in the synthesized netlist up to the '$'.
# Inputs that are not listed stay on the island's tie net, which is low.
# load=INSTANCE/PIN moves that pin of release 1.2 onto the gate's output.

# TIMEOUT is not zero. The registers hold the inverted bits on QN, so a pair
# of QN pins gives "either bit set" through a NAND and "both bits clear"
# through an AND. AO21 with B low and OA21 with A2 low are ANDs, and AOI22
# with B1 and B2 low is a NAND, so that two islands hold the whole tree.
NAND2x1_ASAP7_75t_R  timeout_any_0_1     A=u_ring.u_core.timeout[0]/QN   B=u_ring.u_core.timeout[1]/QN
NAND2x1_ASAP7_75t_R  timeout_any_2_3     A=u_ring.u_core.timeout[2]/QN   B=u_ring.u_core.timeout[3]/QN
AND2x2_ASAP7_75t_R   timeout_zero_4_5    A=u_ring.u_core.timeout[4]/QN   B=u_ring.u_core.timeout[5]/QN
AO21x1_ASAP7_75t_R   timeout_zero_6_7    A1=u_ring.u_core.timeout[6]/QN  A2=u_ring.u_core.timeout[7]/QN
OA21x2_ASAP7_75t_R   timeout_zero_8_9    A1=u_ring.u_core.timeout[8]/QN  B=u_ring.u_core.timeout[9]/QN
AND2x2_ASAP7_75t_R   timeout_zero_10_11  A=u_ring.u_core.timeout[10]/QN  B=u_ring.u_core.timeout[11]/QN
AO21x1_ASAP7_75t_R   timeout_zero_12_13  A1=u_ring.u_core.timeout[12]/QN A2=u_ring.u_core.timeout[13]/QN
NOR2x1_ASAP7_75t_R   timeout_zero_0_3    A=timeout_any_0_1               B=timeout_any_2_3
NAND2x1_ASAP7_75t_R  timeout_any_0_5     A=timeout_zero_0_3              B=timeout_zero_4_5
AOI22x1_ASAP7_75t_R  timeout_any_6_9     A1=timeout_zero_6_7             A2=timeout_zero_8_9
OA21x2_ASAP7_75t_R   timeout_zero_10_13  A1=timeout_zero_10_11           B=timeout_zero_12_13
NOR2x1_ASAP7_75t_R   timeout_zero_0_9    A=timeout_any_0_5               B=timeout_any_6_9
NAND2x1_ASAP7_75t_R  timeout_nonzero     A=timeout_zero_0_9              B=timeout_zero_10_13

# The last timer stage before the timeout decision, gated
AND2x2_ASAP7_75t_R   timer_ready2_next   A=u_join.timer_ready2_q/D       B=timeout_nonzero  load=u_join.timer_ready2_q/D
