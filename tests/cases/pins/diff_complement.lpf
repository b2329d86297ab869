# expect: a complement pin
LOCATE COMP "adc_d[0]" SITE "U7";
