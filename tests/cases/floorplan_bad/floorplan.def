VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200320 100320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3630 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97740 N DO 3630 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_store/u_store_b0_lo/u_macro fakeram_256x128 ;
    - u_store/u_store_b0_hi/u_macro fakeram_256x128 ;
    - u_store/u_store_b1_lo/u_macro fakeram_256x128 ;
    - u_store/u_store_b1_hi/u_macro fakeram_256x128 ;
    - u_store/u_store_b2_lo/u_macro fakeram_256x128 ;
    - u_store/u_store_b2_hi/u_macro fakeram_256x128 ;
    - u_store/u_store_b3_lo/u_macro fakeram_256x128 ;
    - u_store/u_store_b3_hi/u_macro fakeram_256x128 ;
    - u_front/u_staging/u_stage_even/u_macro fakeram7_64x256 ;
    - u_front/u_staging/u_stage_odd/u_macro fakeram7_64x256 ;
    - first_reg DFFHQNx1_ASAP7_75t_R ;
    - second_reg DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
