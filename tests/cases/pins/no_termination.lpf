# expect: without DIFFRESISTOR=100
IOBUF PORT "adc_d[9]" IO_TYPE=LVDS;
