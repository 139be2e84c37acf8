# ----------------------------------------------------------------------------
# asd_top.def -- top with bank columns 20 um apart
# ----------------------------------------------------------------------------
# The east column is moved 10 um east of the flow's place, so the channel
# between the columns is 20 um wide. The other channels keep 10 um, and the
# spine holds two cells of the top.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 329680 159840 ) ;
COMPONENTS 7 ;
    - u_bank0 asd_bank + FIXED ( 69984 89952 ) N ;
    - u_bank1 asd_bank + FIXED ( 168010 89952 ) FN ;
    - u_bank2 asd_bank + FIXED ( 69984 11370 ) FS ;
    - u_bank3 asd_bank + FIXED ( 168010 11370 ) S ;
    - u_factor asd_factor + FIXED ( 256048 6240 ) N ;
    - spine_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 79920 ) N ;
    - spine_mux NAND2xp5_ASAP7_75t_R + PLACED ( 190026 79920 ) N ;
END COMPONENTS
END DESIGN
