# ============================================================================
# spare_settings.tcl
# Spare-cell islands of release 1.2
# ============================================================================

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# One island for each tile of the core that holds logic, and a second one in
# a tile denser than spare_dense_cells; tiles are counted on the start layout
set spare_columns       10
set spare_rows          4
set spare_dense_cells   3000

# Every standard cell must lie within this Manhattan distance, centre to
# centre, of a spare of every type
set spare_reach_um      40.0

# Instance and net names: spare_<island>_<index>, spare_<island>_tie_<index>
set spare_prefix        spare_

# ----------------------------------------------------------------------------
# Mix of each island
# ----------------------------------------------------------------------------

# Master, count and the tie cell that holds its inputs; the clock pin of a
# flip-flop goes on a leaf net instead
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
  intake     u_intake.*
  crossbar   u_xbar.*
  template   u_template.*
  formatter  u_format.*
  ring       u_ring.*
  top        *
}
