# Bad input for the channel check: the top's slices as placed, with u_slice_3
# moved 5 um east, which widens its west channel to 14.936 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 771984 385020 ) ;
COMPONENTS 8 ;
    - u_slice_0 amo_slice + FIXED ( 2160 2160 ) N ;
    - u_slice_1 amo_slice + FIXED ( 157680 2160 ) N ;
    - u_slice_2 amo_slice + FIXED ( 313200 2160 ) N ;
    - u_slice_3 amo_slice + FIXED ( 473720 2160 ) N ;
    - u_slice_4 amo_slice + FIXED ( 624240 2160 ) N ;
    - u_slice_5 amo_slice + FIXED ( 2160 237600 ) FS ;
    - u_slice_6 amo_slice + FIXED ( 157680 237600 ) FS ;
    - u_slice_7 amo_slice + FIXED ( 313200 237600 ) FS ;
END COMPONENTS
END DESIGN
