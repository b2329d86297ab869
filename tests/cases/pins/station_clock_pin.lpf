# expect: needs URC_GPLL0T_IN
LOCATE COMP "station_clk" SITE "C30";
