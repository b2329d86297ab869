# expect: is not an A/B pair
LOCATE COMP "link_d[0]" SITE "Y28";
