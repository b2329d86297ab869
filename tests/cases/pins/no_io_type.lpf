# expect: no IO_TYPE
IOBUF PORT "led[0]" SLEWRATE=FAST;
