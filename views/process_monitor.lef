VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO process_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN process_monitor 0 0 ;
  SIZE 250.000 BY 250.000 ;
  SYMMETRY X Y ;
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10.060 0.000 10.580 1.000 ;
    END
  END EN
  PIN SEL[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 14.860 0.000 15.380 1.000 ;
    END
  END SEL[0]
  PIN SEL[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.660 0.000 20.180 1.000 ;
    END
  END SEL[1]
  PIN SEL[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 24.460 0.000 24.980 1.000 ;
    END
  END SEL[2]
  PIN OSC
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 239.980 0.000 240.500 1.000 ;
    END
  END OSC
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 60.000 10.000 70.000 240.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 180.000 10.000 190.000 240.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal2 ;
      RECT 0.000 1.500 250.000 250.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 250.000 250.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 250.000 250.000 ;
  END
END process_monitor

END LIBRARY
