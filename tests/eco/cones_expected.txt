change    register pin or cell             master
pin       flag_q$_DFF_P_/D                 DFFHQNx1_ASAP7_75t_L
add       _012_                            XOR2xp5_ASAP7_75t_R
drop      u_hold                           AND2x2_ASAP7_75t_R

master                        added dropped
AND2x2_ASAP7_75t_R                0      1
XOR2xp5_ASAP7_75t_R               1      0
total                             1      1
