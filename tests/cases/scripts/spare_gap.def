# Spare clusters with a gap: the second cluster has no XOR2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_gap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28620 N DO 700 BY 1 STEP 54 0 ;

COMPONENTS 23 ;
- spare_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 8000 8100 ) N ;
- spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 8162 8100 ) N ;
- spare_00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 8486 8100 ) N ;
- spare_00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 8810 8100 ) N ;
- spare_00_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 8972 8100 ) N ;
- spare_00_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 9404 8100 ) N ;
- spare_00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 8000 8370 ) FS ;
- spare_00_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 8648 8370 ) FS ;
- spare_00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 9134 8370 ) FS ;
- spare_01_tie TIELOx1_ASAP7_75t_L + PLACED ( 30000 20250 ) N ;
- spare_01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 30162 20250 ) N ;
- spare_01_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 30486 20250 ) N ;
- spare_01_inv_0 INVx1_ASAP7_75t_L + PLACED ( 30810 20250 ) N ;
- spare_01_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 30972 20250 ) N ;
- spare_01_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 31404 20250 ) N ;
- spare_01_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 30000 20520 ) FS ;
- spare_01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 30486 20520 ) FS ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 12150 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 16080 12150 ) N ;
- u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 17160 12150 ) N ;
- u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 15000 12420 ) FS ;
- u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 15270 12420 ) FS ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS

END DESIGN
