# Spare cells of one cluster

# Cells of one cluster, as the specification's spare cell section lists them: kind, master, count.
# Every spare input is tied to the cluster's TIELO cell.
set spare_mix {
  inv INVx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
