# expect: needs bank 4 at 1.8 V
LOCATE COMP "hr_cs_n" SITE "C7";
IOBUF PORT "hr_cs_n" IO_TYPE=LVCMOS25;
