VERSION 5.8 ;
DESIGN placement_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 2000 ) ;
COMPONENTS 22 ;
    - u_a0 AND2x2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_a1 INVx1_ASAP7_75t_R + PLACED ( 1216 270 ) FS ;
    - u_a2 INVx1_ASAP7_75t_R + PLACED ( 1432 540 ) N ;
    - u_a3 AND2x2_ASAP7_75t_L + PLACED ( 1648 810 ) FS ;
    - u_a4 INVx1_ASAP7_75t_R + PLACED ( 1864 0 ) N ;
    - u_a5 INVx1_ASAP7_75t_R + PLACED ( 2080 270 ) FS ;
    - u_a6 AND2x2_ASAP7_75t_L + PLACED ( 2296 540 ) N ;
    - u_a7 INVx1_ASAP7_75t_R + PLACED ( 2512 810 ) FS ;
    - u_a8 INVx1_ASAP7_75t_R + PLACED ( 2728 0 ) N ;
    - u_a9 AND2x2_ASAP7_75t_L + PLACED ( 2944 270 ) FS ;
    - u_a10 INVx1_ASAP7_75t_R + PLACED ( 3160 540 ) N ;
    - u_a11 INVx1_ASAP7_75t_R + PLACED ( 3376 810 ) FS ;
    - u_a12 AND2x2_ASAP7_75t_L + PLACED ( 3592 0 ) N ;
    - u_a13 INVx1_ASAP7_75t_R + PLACED ( 3808 270 ) FS ;
    - u_a14 INVx1_ASAP7_75t_R + PLACED ( 4024 540 ) N ;
    - u_a15 AND2x2_ASAP7_75t_L + PLACED ( 4240 810 ) FS ;
    - u_a16 INVx1_ASAP7_75t_R + PLACED ( 4456 0 ) N ;
    - u_a17 INVx1_ASAP7_75t_R + PLACED ( 4672 270 ) FS ;
    - u_a18 AND2x2_ASAP7_75t_L + PLACED ( 4888 540 ) N ;
    - u_a19 INVx1_ASAP7_75t_R + PLACED ( 5104 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
END COMPONENTS
END DESIGN
