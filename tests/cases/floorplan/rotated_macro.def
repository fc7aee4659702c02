VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lidar_seg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2097600 1398600 ) ;
COMPONENTS 8 ;
    - u_prev0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - u_prev1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 382450 ) N ;
    - u_elev/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 602220 ) FS ;
    - u_parent0/u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 773480 22680 ) FS ;
    - u_parent1/u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1078160 22680 ) FS ;
    - u_acc0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1391950 22680 ) FS ;
    - u_acc1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1857670 382450 ) W ;
    - u_acc2/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1391950 602220 ) FS ;
END COMPONENTS
PINS 6 ;
    - ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 300000 1398100 ) N ;
    - lbl_valid + NET lbl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 250080 1398100 ) N ;
    - obj_valid + NET obj_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1700160 1398100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1000 -400 ) ( 1000 400 )
        + FIXED ( 1000 900000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -600000 ) ( 1100 600000 )
        + FIXED ( 33760 699300 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -600000 ) ( 1100 600000 )
        + FIXED ( 71560 699300 ) N ;
END PINS
NETS 3 ;
    - ret_valid ( PIN ret_valid ) ;
    - lbl_valid ( PIN lbl_valid ) ;
    - obj_valid ( PIN obj_valid ) ;
END NETS
END DESIGN
