VERSION 5.8 ;
DESIGN coalescer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_sort.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_sort.stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 1458 0 ) N ;
    - u_split.ready$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - u_split.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_merge.last$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
    - u_merge.first$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + PLACED ( 3348 270 ) FS ;
END COMPONENTS
END DESIGN
