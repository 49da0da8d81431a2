VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_group00_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 9000 9990 ) N ;
    - spare_group00_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 9216 9990 ) N ;
    - spare_group00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 9500 9990 ) N ;
    - state_register SDFHx1_ASAP7_75t_L + PLACED ( 15000 15120 ) N ;
    - logic_gate NAND2xp5_ASAP7_75t_L + PLACED ( 14000 15120 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_group00_low ( spare_group00_tie_low L ) 
      ( spare_group00_sdfh_0 CLK ) ( spare_group00_sdfh_0 D ) ( spare_group00_sdfh_0 SE ) ( spare_group00_sdfh_0 SI ) ( spare_group00_nand2_0 B ) + USE SIGNAL ;
    - state ( state_register QN ) ( logic_gate A ) ( spare_group00_nand2_0 A ) + USE SIGNAL ;
    - fixed ( spare_group00_nand2_0 Y ) ( logic_gate B ) + USE SIGNAL ;
    - next ( logic_gate Y ) ( state_register D ) + USE SIGNAL ;

END NETS
END DESIGN
