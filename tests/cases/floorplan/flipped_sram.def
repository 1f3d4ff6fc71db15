VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfr_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1151520 1164240 ) ;
COMPONENTS 4 ;
    - u_deskew.u_ram0.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 447730 71340 ) FS ;
    - u_deskew.u_ram1.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 447730 298310 ) FS ;
    - u_cw_buffer.u_ram_low.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 447730 685280 ) FS ;
    - u_cw_buffer.u_ram_high.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 447730 932250 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320160 1163880 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -571000 ) ( 1100 571000 )
        + FIXED ( 23680 582120 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -571000 ) ( 1100 571000 )
        + FIXED ( 61480 582120 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
