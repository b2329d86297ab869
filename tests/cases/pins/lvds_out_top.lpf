# expect: not a 2.5 V left or right bank
LOCATE COMP "link_d[0]" SITE "A22";
LOCATE COMP "rgmii_txd[2]" SITE "T32";
