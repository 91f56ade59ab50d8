# ============================================================================
# spare_floating_input.def   used spare whose spare input floats
# ============================================================================

# spare_c00_and2_0 drives a patch net from input A, and its unused input B
# was taken off the tie net without a new connection. The spare usage report
# must refuse it.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_floating_input ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 10000 10800 ) N ;
    - spare_c00_and2_0 AND2x2_ASAP7_75t_L + FIXED ( 10162 10800 ) N ;
    - spare_c00_and2_1 AND2x2_ASAP7_75t_L + FIXED ( 10486 10800 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 10810 10800 ) N ;
    - logic_a INVx1_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 20000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_c00_tie ( spare_c00_tielo L ) ( spare_c00_and2_1 A ) ( spare_c00_and2_1 B ) ( spare_c00_inv_0 A ) + USE SIGNAL ;
    - patch_in ( logic_a Y ) ( spare_c00_and2_0 A ) + USE SIGNAL ;
    - patch_out ( spare_c00_and2_0 Y ) ( logic_a A ) + USE SIGNAL ;
END NETS
END DESIGN
