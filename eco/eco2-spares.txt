# SPARES USED BY ECO 2
# spare               kind   inputs left on a tie
spare_c20_dff_1       dff    SI:lo SE:lo
spare_c20_and2_1      and2   -
spare_c20_nor2_0      nor2   -
spare_c20_oa21_0      oa21   -
spare_c20_inv_0       inv    -
spare_c20_and2_2      and2   -
spare_c46_or2_0       or2    -
