VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 60480 ) ;
NONDEFAULTRULES 1 ;
    - trunk
      + LAYER Metal1 WIDTH 160 SPACING 180
      + LAYER Metal2 WIDTH 200 SPACING 210
      + LAYER Metal3 WIDTH 200 SPACING 210
      + LAYER Metal4 WIDTH 200 SPACING 210
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 2000
    ;
END NONDEFAULTRULES
COMPONENTS 1 ;
    - trunk_root sg13g2_buf_16 + PLACED ( 300000 26460 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal5 ( -500 -300 ) ( 500 300 )
        + FIXED ( 500 30240 ) N ;
END PINS
NETS 1 ;
    - clk_smp ( PIN clk_smp ) ( trunk_root A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED Metal5 ( 500 30240 0 ) ( 120000 * )
      NEW Metal5 ( 120000 30240 ) ( * 31080 )
      NEW Metal5 ( 120000 31080 ) ( 310560 * )
      NEW Metal4 ( 310560 28140 ) ( * 31080 )
      NEW Metal4 ( 310560 31080 ) Via4_YX
      NEW Metal3 ( 310560 28140 ) Via3_XY
      NEW Metal2 ( 310560 28140 ) Via2_YX
      NEW Metal1 ( 310560 28140 ) Via1_XY
      ;
END NETS
END DESIGN
