VERSION 5.8 ;
DESIGN cheviot_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176000 195000 ) ;
ROW ROW_0 asap7sc7p5t 58000 150000 N DO 1259 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 58000 150270 FS DO 1259 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_coal0 coalescer + FIXED ( 0 105000 ) N ;
    - u_coal1 coalescer + FIXED ( 0 0 ) FS ;
    - u_coal2 coalescer + FIXED ( 126000 98000 ) FN ;
    - u_coal3 coalescer + FIXED ( 126000 0 ) S ;
    - u_tlb tlb_banks + FIXED ( 58000 0 ) N ;
    - u_pmt.u_waiters_a.u_macro fakeregfile_32x46 + FIXED ( 70000 160000 ) N ;
END COMPONENTS
END DESIGN
