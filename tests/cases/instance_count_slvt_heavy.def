VERSION 5.8 ;
DESIGN pnc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138240 86400 ) ;
COMPONENTS 4 ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
