# expect: needs PCLKT6_0
LOCATE COMP "adc_bclk[0]" SITE "V1";
