// expect: no LOCATE
    output logic        buzzer,
