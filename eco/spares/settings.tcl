# CLUSTERS
# A cluster sits at the centre of each cell of a regular grid over the core. The grid's pitch
# keeps every placed cell within about 10 um of a cluster in a straight line.
set spare_pitch 15.0                    ;# um, largest pitch, rounded down to fit the core
set spare_reach 7.0                     ;# um from a cluster's centre, row and column distance added
set spare_macro_space 2.0               ;# um around a macro
set spare_macro_pin_space 5.0           ;# um around a macro's pins, room for its hold buffers
set spare_die_pin_space 4.0             ;# um around a die pin

# Kinds of each cluster: name, master, and the tie net of its inputs. The flip-flop takes the
# core's scan type, so that a used one can join a chain.
set spare_kinds {
    dff   SDFHx1_ASAP7_75t_R   lo
    xor2  XOR2x1_ASAP7_75t_R   hi
    xnor2 XNOR2x1_ASAP7_75t_R  hi
    aoi22 AOI22x1_ASAP7_75t_R  hi
    oai22 OAI22x1_ASAP7_75t_R  hi
    aoi21 AOI21x1_ASAP7_75t_R  lo
    oai21 OAI21x1_ASAP7_75t_R  lo
    nand3 NAND3x1_ASAP7_75t_R  lo
    nand2 NAND2x1_ASAP7_75t_R  lo
    nor2  NOR2x1_ASAP7_75t_R   lo
    buf4  BUFx4_ASAP7_75t_R    lo
    buf2  BUFx2_ASAP7_75t_R    lo
    inv2  INVx2_ASAP7_75t_R    lo
    inv1  INVx1_ASAP7_75t_R    lo
}
set spare_tie_masters {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
set spare_fill_prefix SPAREFILL_
set spare_m2_space 0.040                ;# um between a released M2 wire and a cell with M2 shapes
