VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200320 100320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3630 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2090 STEP 48 LAYER M4 ;
TRACKS X 16 DO 3130 STEP 64 LAYER M7 ;
COMPONENTS 13 ;
    - u_store/u_store_b0_lo/u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_store/u_store_b0_hi/u_macro fakeram_256x128 + FIXED ( 35100 2160 ) N ;
    - u_store/u_store_b1_lo/u_macro fakeram_256x128 + FIXED ( 54000 2160 ) FN ;
    - u_store/u_store_b1_hi/u_macro fakeram_256x128 + FIXED ( 86940 2160 ) N ;
    - u_store/u_store_b2_lo/u_macro fakeram_256x128 + FIXED ( 103680 2160 ) N ;
    - u_store/u_store_b2_hi/u_macro fakeram_256x128 + FIXED ( 120960 2160 ) FN ;
    - u_store/u_store_b3_lo/u_macro fakeram_256x128 + FIXED ( 150000 2160 ) FN ;
    - u_store/u_store_b3_hi/u_macro fakeram_256x128 + FIXED ( 180000 2160 ) N ;
    - u_front/u_staging/u_stage_even/u_macro fakeram7_64x256 + FIXED ( 40000 51360 ) N ;
    - u_front/u_staging/u_stage_odd/u_macro fakeram7_64x256 + FIXED ( 120000 51360 ) N ;
    - first_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 2430 ) N ;
    - second_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 90000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 70000 90000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 60000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 96 ) + PLACED ( 90000 0 ) N ;
    - vx_valid + NET vx_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 96 ) + PLACED ( 100000 100320 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 80000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -24 0 ) ( 24 96 ) + PLACED ( 200320 80000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 4000 0 ) ( 8096 100320 ) ;
    - LAYER M7 RECT ( 16000 0 ) ( 18000 100320 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 2160 ) ( 6000 98160 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clk_leaf ( clock_buffer Y ) ( first_reg CLK ) ( second_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_reg SI ) ;
    - chain ( first_reg QN ) ( second_reg D ) ;
    - scan_en ( PIN scan_en ) ( first_reg SE ) ;
END NETS
END DESIGN
