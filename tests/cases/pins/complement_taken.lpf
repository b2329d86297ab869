# expect: already taken
LOCATE COMP "led[0]" SITE "T7";
