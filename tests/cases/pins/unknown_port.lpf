# expect: unknown port
LOCATE COMP "led[9]" SITE "A7";
