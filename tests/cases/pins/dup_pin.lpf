# expect: already taken
LOCATE COMP "led[1]" SITE "A2";
