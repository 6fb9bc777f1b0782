VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bellis_gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145476 188460 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2654 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - gen_phy\[0\].u_deskew_buffer.gen_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 14040 146880 ) FN ;
    - gen_phy\[0\].u_deskew_buffer.gen_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33210 146880 ) N ;
    - gen_phy\[0\].u_deskew_buffer.gen_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 54540 146880 ) FN ;
    - gen_phy\[0\].u_deskew_buffer.gen_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 73710 146880 ) N ;
    - gen_phy\[1\].u_deskew_buffer.gen_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 14040 101520 ) N ;
    - gen_phy\[1\].u_deskew_buffer.gen_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33210 101520 ) N ;
    - gen_phy\[1\].u_deskew_buffer.gen_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 54540 101520 ) FN ;
    - gen_phy\[1\].u_deskew_buffer.gen_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 73710 101520 ) N ;
    - gen_phy\[2\].u_deskew_buffer.gen_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 14040 54000 ) FN ;
    - gen_phy\[2\].u_deskew_buffer.gen_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33210 54000 ) N ;
    - gen_phy\[2\].u_deskew_buffer.gen_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 54540 54000 ) FN ;
    - gen_phy\[2\].u_deskew_buffer.gen_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 73710 54000 ) N ;
    - gen_phy\[3\].u_deskew_buffer.gen_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 14040 8640 ) FN ;
    - gen_phy\[3\].u_deskew_buffer.gen_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 33210 8640 ) N ;
    - gen_phy\[3\].u_deskew_buffer.gen_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 54540 8640 ) FN ;
    - gen_phy\[3\].u_deskew_buffer.gen_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 73710 8640 ) N ;
    - u_elastic_buffer.gen_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 110106 140400 ) N ;
    - u_elastic_buffer.gen_bank\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 110106 99360 ) N ;
    - u_elastic_buffer.gen_bank\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 110106 56160 ) N ;
    - u_elastic_buffer.gen_bank\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 110106 15120 ) N ;
END COMPONENTS
END DESIGN
