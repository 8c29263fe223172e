# A shard layout that breaks every floorplan target: banks 2 and 3 both R0, bank 7 off its
# row and into the interface strip, no halo on bank 5, a buffer in bank 0's halo, a plain flop,
# a scan flop off scan_en, an output on the east edge, a pin and a supply wire on M7, VDD pins
# off M6, and a core far below 63% utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrm_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 190350 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 189000 FS DO 2560 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - bank_0 fakeram_256x128 + FIXED ( 1080 105264 ) FN + HALO 2000 2000 2000 2000 ;
    - bank_1 fakeram_256x128 + FIXED ( 53480 105264 ) N + HALO 2000 2000 2000 2000 ;
    - bank_2 fakeram_256x128 + FIXED ( 70200 105264 ) N + HALO 2000 2000 2000 2000 ;
    - bank_3 fakeram_256x128 + FIXED ( 122600 105264 ) N + HALO 2000 2000 2000 2000 ;
    - bank_4 fakeram_256x128 + FIXED ( 1080 21264 ) FN + HALO 2000 2000 2000 2000 ;
    - bank_5 fakeram_256x128 + FIXED ( 53480 21264 ) N ;
    - bank_6 fakeram_256x128 + FIXED ( 70200 21264 ) FN + HALO 2000 2000 2000 2000 ;
    - bank_7 fakeram_256x128 + FIXED ( 122600 19000 ) N + HALO 2000 2000 2000 2000 ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 5130 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 32022 5130 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inside_halo BUFx2_ASAP7_75t_R + PLACED ( 18522 110160 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -60000 -48 ) ( 60000 48 )
        + FIXED ( 70200 95000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -60000 -144 ) ( 60000 144 )
        + FIXED ( 70200 97000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31116 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 140358 60012 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -50 ) ( 16 50 )
        + PLACED ( 40016 50 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 80 + SHAPE STRIPE ( 70000 1080 ) ( 70000 189000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - test_mode ( scan_flop SE ) + USE SIGNAL ;
    - lkp_valid ( PIN lkp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
