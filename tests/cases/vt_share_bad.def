# Three SLVT cells of ten standard cells, 30%. Counted with the taps, fillers and
# decaps, the share would be 15%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 4320 ) ;
COMPONENTS 20 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 1080 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 21000 0 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 21000 1080 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_R + PLACED ( 22000 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
END COMPONENTS
END DESIGN
