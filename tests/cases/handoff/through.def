VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 270 ) ;
COMPONENTS 3 ;
    - spare_case_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - spare_case_01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 432 0 ) N ;
    - spare_case_02_inv INVx2_ASAP7_75t_R + FIXED ( 1080 0 ) N ;
END COMPONENTS
NETS 1 ;
    - tie_case_hi ( spare_case_01_nand2 A ) ( spare_case_01_nand2 B ) ( spare_case_02_inv A ) ( spare_case_tiehi H ) + USE SIGNAL
      + ROUTED M2 ( 135 90 ) ( 459 * )
      NEW M2 ( 459 216 ) ( 1107 * )
      NEW M3 ( 297 90 ) ( * 153 )
      NEW M2 ( 297 153 ) ( 675 * )
      NEW M1 ( 135 90 ) VIA12
      NEW M1 ( 459 90 ) VIA12
      NEW M1 ( 459 216 ) VIA12
      NEW M1 ( 1107 216 ) VIA12
      NEW M1 ( 675 153 ) VIA12
      NEW M2 ( 297 90 ) VIA23
      NEW M2 ( 297 153 ) VIA23 ;
END NETS
END DESIGN
