# ------------------------------------------------------------------
# ir_analog_narrow.def        Converter fed by narrow, long straps
# ------------------------------------------------------------------
# The converter stands 400 um north of the die edge and each VDDA pin
# gets a 4 um strap, about 2.1 ohm, which the analog drop must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phase_meter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3539520 2215080 ) ;
COMPONENTS 1 ;
    - u_converter beat_converter + FIXED ( 1409760 400000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDA + NET VDDA + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 1609760 1000 ) N
      + PORT
        + LAYER TopMetal1 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 1929760 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDDA ( PIN VDDA ) ( u_converter VDDA ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1609760 0 ) ( 1609760 410000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1929760 0 ) ( 1929760 410000 ) ;
END SPECIALNETS
END DESIGN
