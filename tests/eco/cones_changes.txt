# Changed register pins of the cone test, as an ECO names them
flag_q$_DFF_P_ D
