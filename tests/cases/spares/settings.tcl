# ============================================================================
# settings.tcl
# Spare-cell settings of the small spares case
# ============================================================================

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Three islands across a 120 um core, so that losing any one of them leaves
# cells of the case beyond this reach
set spare_reach_um      45.0
set spare_prefix        spare_

# ----------------------------------------------------------------------------
# Mix of each island
# ----------------------------------------------------------------------------

# Master, count and the tie cell that holds its inputs
set spare_mix {
  INVx2_ASAP7_75t_R     2  0
  NAND2x1_ASAP7_75t_R   2  0
  NOR2x1_ASAP7_75t_R    2  0
  AND2x2_ASAP7_75t_R    1  0
  OR2x2_ASAP7_75t_R     1  0
  BUFx4f_ASAP7_75t_R    1  0
  BUFx2_ASAP7_75t_R     1  0
  XOR2x1_ASAP7_75t_R    1  1
  XNOR2x1_ASAP7_75t_R   1  1
  AOI22x1_ASAP7_75t_R   1  1
  OAI22x1_ASAP7_75t_R   1  1
  AO21x1_ASAP7_75t_R    1  1
  OA21x2_ASAP7_75t_R    1  1
  SDFHx1_ASAP7_75t_R    2  2
}
set spare_tie_master    TIELOx1_ASAP7_75t_R
set spare_ties          3

# Spare flip-flops keep this pin on the leaf net of a nearby start register
set spare_clock_pin     CLK

# ----------------------------------------------------------------------------
# Units for the reach, first match wins
# ----------------------------------------------------------------------------

set spare_units {
  context    u_join.u_context.*
  join       u_join.*
  crossbar   u_xbar.*
  ring       u_ring.*
  top        *
}
