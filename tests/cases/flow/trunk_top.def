VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 120960 ) ;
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
COMPONENTS 2 ;
    - riser_root0 sg13g2_buf_16 + PLACED ( 96000 37800 ) N ;
    - trunk_root sg13g2_buf_16 + PLACED ( 300000 37800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER TopMetal1 ( -820 -820 ) ( 820 820 )
        + FIXED ( 300120 120140 ) N ;
END PINS
NETS 3 ;
    - clk_smp ( PIN clk_smp ) ( trunk_root A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED TopMetal1 ( 300120 120140 0 ) ( * 45360 )
      NEW Metal5 ( 300120 45360 ) TopVia1EWNS
      NEW Metal5 ( 300120 45360 ) ( 310560 * )
      NEW Metal4 ( 310560 39480 ) ( * 45360 )
      NEW Metal4 ( 310560 45360 ) Via4_YX
      NEW Metal3 ( 310560 39480 ) Via3_XY
      NEW Metal2 ( 310560 39480 ) Via2_YX
      NEW Metal1 ( 310560 39480 ) Via1_XY
      ;
    - clk_trunk_spine ( trunk_root X ) ( riser_root0 A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED Metal5 ( 106560 40320 ) ( 308160 * )
      NEW Metal4 ( 308160 40320 ) Via4_YX
      NEW Metal3 ( 308160 40320 ) Via3_XY
      NEW Metal2 ( 308160 40320 ) Via2_YX
      NEW Metal1 ( 308160 40320 ) Via1_XY
      NEW Metal4 ( 106560 39480 ) ( * 40320 )
      NEW Metal4 ( 106560 40320 ) Via4_YX
      NEW Metal3 ( 106560 39480 ) Via3_XY
      NEW Metal2 ( 106560 39480 ) Via2_YX
      NEW Metal1 ( 106560 39480 ) Via1_XY
      ;
    - clk_trunk_riser0 ( riser_root0 X ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED Metal5 ( 104160 40320 ) ( 98400 * )
      NEW Metal5 ( 98400 40320 ) TopVia1EWNS
      NEW TopMetal1 ( 98400 40320 ) ( * 100800 )
      NEW Metal4 ( 104160 40320 ) Via4_YX
      NEW Metal3 ( 104160 40320 ) Via3_XY
      NEW Metal2 ( 104160 40320 ) Via2_YX
      NEW Metal1 ( 104160 40320 ) Via1_XY
      ;
END NETS
END DESIGN
