# expect: not a CABGA756 user pin
LOCATE COMP "led[0]" SITE "A1";
