# Test input of scripts/check_vt_pairs.py, written for this project: one
# inverter in three threshold voltages, whose SL twin has its input pin
# drawn 18 nm longer, so the comparison must fail.
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVx1_ASAP7_75t_L 0 0 ;
  SIZE 0.162 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.063 0.036 0.207 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END Y
  OBS
    LAYER LVTN ;
      RECT 0 0 0.162 0.135 ;
    LAYER LVTP ;
      RECT 0 0.135 0.162 0.27 ;
  END
END INVx1_ASAP7_75t_L
