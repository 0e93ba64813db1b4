# Bad input for the utilization check: a stand-in slice whose 5.4 um square
# core of 20 rows holds one flop and one tap a row, 22% utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 9720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) FS ;
    - tap_5 TAPCELL_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_R + PLACED ( 2160 3780 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3780 ) FS ;
    - tap_7 TAPCELL_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
    - tap_8 TAPCELL_ASAP7_75t_R + PLACED ( 2160 4320 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4320 ) FS ;
    - tap_9 TAPCELL_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4590 ) N ;
    - tap_10 TAPCELL_ASAP7_75t_R + PLACED ( 2160 4860 ) FS ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4860 ) FS ;
    - tap_11 TAPCELL_ASAP7_75t_R + PLACED ( 2160 5130 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 5130 ) N ;
    - tap_12 TAPCELL_ASAP7_75t_R + PLACED ( 2160 5400 ) FS ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 5400 ) FS ;
    - tap_13 TAPCELL_ASAP7_75t_R + PLACED ( 2160 5670 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 5670 ) N ;
    - tap_14 TAPCELL_ASAP7_75t_R + PLACED ( 2160 5940 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 5940 ) FS ;
    - tap_15 TAPCELL_ASAP7_75t_R + PLACED ( 2160 6210 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 6210 ) N ;
    - tap_16 TAPCELL_ASAP7_75t_R + PLACED ( 2160 6480 ) FS ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 6480 ) FS ;
    - tap_17 TAPCELL_ASAP7_75t_R + PLACED ( 2160 6750 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 6750 ) N ;
    - tap_18 TAPCELL_ASAP7_75t_R + PLACED ( 2160 7020 ) FS ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 7020 ) FS ;
    - tap_19 TAPCELL_ASAP7_75t_R + PLACED ( 2160 7290 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 7290 ) N ;
END COMPONENTS
END DESIGN
