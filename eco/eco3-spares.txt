# SPARES USED ON RELEASE 1.5
# spare               kind   inputs left on a tie
spare_c20_dff_1       dff    SI:lo SE:lo             # ECO 2
spare_c20_and2_1      and2   -                       # ECO 2
spare_c20_nor2_0      nor2   -                       # ECO 2
spare_c20_oa21_0      oa21   -                       # ECO 2
spare_c20_inv_0       inv    -                       # ECO 2
spare_c20_and2_2      and2   -                       # ECO 2
spare_c46_or2_0       or2    -                       # ECO 2
spare_c43_or2_0       or2    -                       # ECO 3
