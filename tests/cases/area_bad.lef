VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
END LIBRARY
