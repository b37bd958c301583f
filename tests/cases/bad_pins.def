UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
  garbage
END PINS
