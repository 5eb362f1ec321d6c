# BIT 8
# The address 0x00 select of the bit's read mux goes to a constant 1, so the bit no longer
# reads 1 at 0x00. Cluster c02_07 also holds the NAND2 of bit 9.
disconnect u_ring/_1433_ C
connect u_ring/_1433_ C spare_c02_07_tie_hi

# BIT 9
# A NAND2 of the bit's inverted read data and the same select takes over net u_ring/_0826_
# from the inverter u_ring/_1438_, whose output is left open. The bit then reads 1 at 0x00
# and as before at every other address.
disconnect u_ring/_1438_ Y
disconnect spare_c02_07_nand2 A
disconnect spare_c02_07_nand2 B
connect spare_c02_07_nand2 A u_ring/_0825_
connect spare_c02_07_nand2 B u_ring/_0757_
connect spare_c02_07_nand2 Y u_ring/_0826_
