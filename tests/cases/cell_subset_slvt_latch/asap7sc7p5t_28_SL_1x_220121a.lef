VERSION 5.8 ;
MACRO DFFHQNx1_ASAP7_75t_SL
  CLASS CORE ;
END DFFHQNx1_ASAP7_75t_SL
MACRO LATCHx1_ASAP7_75t_SL
  CLASS CORE ;
END LATCHx1_ASAP7_75t_SL
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_SL
  CLASS CORE WELLTAP ;
END TAPCELL_ASAP7_75t_SL
END LIBRARY
