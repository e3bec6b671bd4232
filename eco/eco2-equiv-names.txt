# REGISTERS HELD IN SPARE CELLS BY ECO 2
# The equivalence check's copy of the layout netlist gives each spare flop
# that ECO 2 made into a register the name that synthesis gives the register
# from the patched sources, so that the checker's search starts from that
# pairing. The registers stay free in the proof.
# instance            register
spare_c20_dff_1       u_regs.link_lost$_DFF_P_
