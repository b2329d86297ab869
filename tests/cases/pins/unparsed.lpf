# expect: unparsed line
BANK 6 VCCIO 2.5 V;
