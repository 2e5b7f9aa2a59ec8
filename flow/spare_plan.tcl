# spare cells: kind, master and count in each group
set spare_kinds {
    inv2   INVx2_ASAP7_75t_SL    2
    inv4   INVx4_ASAP7_75t_SL    1
    buf2   BUFx2_ASAP7_75t_SL    1
    buf4   BUFx4_ASAP7_75t_SL    1
    delay  HB4xp67_ASAP7_75t_R   2
    nand2  NAND2x1_ASAP7_75t_SL  2
    nor2   NOR2x1_ASAP7_75t_SL   2
    aoi21  AOI21x1_ASAP7_75t_R   1
    oai21  OAI21x1_ASAP7_75t_R   1
    aoi22  AOI22x1_ASAP7_75t_R   1
    oai22  OAI22x1_ASAP7_75t_R   1
    xor2   XOR2x1_ASAP7_75t_R    1
    xnor2  XNOR2x1_ASAP7_75t_R   1
    mux2   AO22x1_ASAP7_75t_R    1
    dff    SDFHx1_ASAP7_75t_R    1
    tiehi  TIEHIx1_ASAP7_75t_R   1
    tielo  TIELOx1_ASAP7_75t_R   1
}

# every input of a group's spares is held low by one tie cell of its own
set spare_tie TIELOx1_ASAP7_75t_R
