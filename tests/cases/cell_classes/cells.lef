VERSION 5.8 ;
MACRO AND2x2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END AND2x2_ASAP7_75t_SL
MACRO BUFx16f_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END BUFx16f_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END BUFx4_ASAP7_75t_R
MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END DECAPx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END HB1xp67_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END ICGx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END TIELOx1_ASAP7_75t_L
END LIBRARY
