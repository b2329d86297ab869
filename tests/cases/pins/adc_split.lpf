# expect: lanes on more than one side
LOCATE COMP "adc_d[4]" SITE "Y28";
