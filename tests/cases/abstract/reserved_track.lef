VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO laterite_trc
  CLASS BLOCK ;
  FOREIGN laterite_trc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 62 BY 62 ;
  PIN probe[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.988 0 31.012 0.24 ;
    END
  END probe[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.2 61.76 31.224 62 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.4 61.76 32.424 62 ;
    END
  END scan_out[0]
  PIN trace_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30 61.76 30.024 62 ;
    END
  END trace_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 19 62 21 ;
      LAYER M9 ;
        RECT 14 0 16 62 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0 39 62 41 ;
      LAYER M9 ;
        RECT 46 0 48 62 ;
    END
  END VSS
  OBS
    LAYER M1 ;
        RECT 0 0 62 62 ;
    LAYER M2 ;
        RECT 0 0 62 62 ;
    LAYER M3 ;
        RECT 0 0 62 62 ;
    LAYER M4 ;
        RECT 0 0 62 62 ;
    LAYER M5 ;
        RECT 0 0 62 62 ;
    LAYER M6 ;
        RECT 0 0 62 62 ;
    LAYER M7 ;
        RECT 20 0 42 11 ;
        RECT 0 0 0.096 62 ;
        RECT 0.192 0 0.288 62 ;
        RECT 0.384 0 0.48 62 ;
        RECT 0.576 0 0.672 62 ;
        RECT 0.768 0 0.864 62 ;
        RECT 0.96 0 1.056 62 ;
        RECT 1.152 0 1.248 62 ;
        RECT 1.344 0 1.44 62 ;
        RECT 1.536 0 1.632 62 ;
        RECT 1.728 0 1.824 62 ;
        RECT 1.92 0 2.016 62 ;
        RECT 2.112 0 2.208 62 ;
        RECT 2.304 0 2.4 62 ;
        RECT 2.496 0 2.592 62 ;
        RECT 2.688 0 2.784 62 ;
        RECT 2.88 0 2.976 62 ;
        RECT 3.072 0 3.168 62 ;
        RECT 3.264 0 3.36 62 ;
        RECT 3.456 0 3.552 62 ;
        RECT 3.648 0 3.744 62 ;
        RECT 3.84 0 3.936 62 ;
        RECT 4.032 0 4.128 62 ;
        RECT 4.224 0 4.32 62 ;
        RECT 4.416 0 4.512 62 ;
        RECT 4.608 0 4.704 62 ;
        RECT 4.8 0 4.896 62 ;
        RECT 4.992 0 5.088 62 ;
        RECT 5.184 0 5.28 62 ;
        RECT 5.376 0 5.472 62 ;
        RECT 5.568 0 5.664 62 ;
        RECT 5.76 0 5.856 62 ;
        RECT 5.952 0 6.048 62 ;
        RECT 6.144 0 6.24 62 ;
        RECT 6.336 0 6.432 62 ;
        RECT 6.528 0 6.624 62 ;
        RECT 6.72 0 6.816 62 ;
        RECT 6.912 0 7.008 62 ;
        RECT 7.104 0 7.2 62 ;
        RECT 7.296 0 7.392 62 ;
        RECT 7.488 0 7.584 62 ;
        RECT 7.68 0 7.776 62 ;
        RECT 7.872 0 7.968 62 ;
        RECT 8.064 0 8.16 62 ;
        RECT 8.256 0 8.352 62 ;
        RECT 8.448 0 8.544 62 ;
        RECT 8.64 0 8.736 62 ;
        RECT 8.832 0 8.928 62 ;
        RECT 9.024 0 9.12 62 ;
        RECT 9.216 0 9.312 62 ;
        RECT 9.408 0 9.504 62 ;
        RECT 9.6 0 9.696 62 ;
        RECT 9.792 0 9.888 62 ;
        RECT 9.984 0 10.08 62 ;
        RECT 10.176 0 10.272 62 ;
        RECT 10.368 0 10.464 62 ;
        RECT 10.56 0 10.656 62 ;
        RECT 10.752 0 10.848 62 ;
        RECT 10.944 0 11.04 62 ;
        RECT 11.136 0 11.232 62 ;
        RECT 11.328 0 11.424 62 ;
        RECT 11.52 0 11.616 62 ;
        RECT 11.712 0 11.808 62 ;
        RECT 11.904 0 12 62 ;
        RECT 12.096 0 12.192 62 ;
        RECT 12.288 0 12.384 62 ;
        RECT 12.48 0 12.576 62 ;
        RECT 12.672 0 12.768 62 ;
        RECT 12.864 0 12.96 62 ;
        RECT 13.056 0 13.152 62 ;
        RECT 13.248 0 13.344 62 ;
        RECT 13.44 0 13.536 62 ;
        RECT 13.632 0 13.728 62 ;
        RECT 13.824 0 13.92 62 ;
        RECT 14.016 0 14.112 62 ;
        RECT 14.208 0 14.304 62 ;
        RECT 14.4 0 14.496 62 ;
        RECT 14.592 0 14.688 62 ;
        RECT 14.784 0 14.88 62 ;
        RECT 14.976 0 15.072 62 ;
        RECT 15.168 0 15.264 62 ;
        RECT 15.36 0 15.456 62 ;
        RECT 15.552 0 15.648 62 ;
        RECT 15.744 0 15.84 62 ;
        RECT 15.936 0 16.032 62 ;
        RECT 16.128 0 16.224 62 ;
        RECT 16.32 0 16.416 62 ;
        RECT 16.512 0 16.608 62 ;
        RECT 16.704 0 16.8 62 ;
        RECT 16.896 0 16.992 62 ;
        RECT 17.088 0 17.184 62 ;
        RECT 17.28 0 17.376 62 ;
        RECT 17.472 0 17.568 62 ;
        RECT 17.664 0 17.76 62 ;
        RECT 17.856 0 17.952 62 ;
        RECT 18.048 0 18.144 62 ;
        RECT 18.24 0 18.336 62 ;
        RECT 18.432 0 18.528 62 ;
        RECT 18.624 0 18.72 62 ;
        RECT 18.816 0 18.912 62 ;
        RECT 19.008 0 19.104 62 ;
        RECT 19.2 0 19.296 62 ;
        RECT 19.392 0 19.488 62 ;
        RECT 19.584 0 19.68 62 ;
        RECT 19.776 0 19.872 62 ;
        RECT 19.968 0 20.064 62 ;
        RECT 20.16 0 20.256 62 ;
        RECT 20.352 0 20.448 62 ;
        RECT 20.544 0 20.64 62 ;
        RECT 20.736 0 20.832 62 ;
        RECT 20.928 0 21.024 62 ;
        RECT 21.12 0 21.216 62 ;
        RECT 21.312 0 21.408 62 ;
        RECT 21.504 0 21.6 62 ;
        RECT 21.696 0 21.792 62 ;
        RECT 21.888 0 21.984 62 ;
        RECT 22.08 0 22.176 62 ;
        RECT 22.272 0 22.368 62 ;
        RECT 22.464 0 22.56 62 ;
        RECT 22.656 0 22.752 62 ;
        RECT 22.848 0 22.944 62 ;
        RECT 23.04 0 23.136 62 ;
        RECT 23.232 0 23.328 62 ;
        RECT 23.424 0 23.52 62 ;
        RECT 23.616 0 23.712 62 ;
        RECT 23.808 0 23.904 62 ;
        RECT 24 0 24.096 62 ;
        RECT 24.192 0 24.288 62 ;
        RECT 24.384 0 24.48 62 ;
        RECT 24.576 0 24.672 62 ;
        RECT 24.768 0 24.864 62 ;
        RECT 24.96 0 25.056 62 ;
        RECT 25.152 0 25.248 62 ;
        RECT 25.344 0 25.44 62 ;
        RECT 25.536 0 25.632 62 ;
        RECT 25.728 0 25.824 62 ;
        RECT 25.92 0 26.016 62 ;
        RECT 26.112 0 26.208 62 ;
        RECT 26.304 0 26.4 62 ;
        RECT 26.496 0 26.592 62 ;
        RECT 26.688 0 26.784 62 ;
        RECT 26.88 0 26.976 62 ;
        RECT 27.072 0 27.168 62 ;
        RECT 27.264 0 27.36 62 ;
        RECT 27.456 0 27.552 62 ;
        RECT 27.648 0 27.744 62 ;
        RECT 27.84 0 27.936 62 ;
        RECT 28.032 0 28.128 62 ;
        RECT 28.224 0 28.32 62 ;
        RECT 28.416 0 28.512 62 ;
        RECT 28.608 0 28.704 62 ;
        RECT 28.8 0 28.896 62 ;
        RECT 28.992 0 29.088 62 ;
        RECT 29.184 0 29.28 62 ;
        RECT 29.376 0 29.472 62 ;
        RECT 29.568 0 29.664 62 ;
        RECT 29.76 0 29.856 62 ;
        RECT 29.952 0 30.048 62 ;
        RECT 30.144 0 30.24 62 ;
        RECT 30.336 0 30.432 62 ;
        RECT 30.528 0 30.624 62 ;
        RECT 30.72 0 30.816 62 ;
        RECT 30.912 0 31.008 62 ;
        RECT 31.104 0 31.2 62 ;
        RECT 31.296 0 31.392 62 ;
        RECT 31.488 0 31.584 62 ;
        RECT 31.68 0 31.776 62 ;
        RECT 31.872 0 31.968 62 ;
        RECT 32.064 0 32.16 62 ;
        RECT 32.256 0 32.352 62 ;
        RECT 32.448 0 32.544 62 ;
        RECT 32.64 0 32.736 62 ;
        RECT 32.832 0 32.928 62 ;
        RECT 33.024 0 33.12 62 ;
        RECT 33.216 0 33.312 62 ;
        RECT 33.408 0 33.504 62 ;
        RECT 33.6 0 33.696 62 ;
        RECT 33.792 0 33.888 62 ;
        RECT 33.984 0 34.08 62 ;
        RECT 34.176 0 34.272 62 ;
        RECT 34.368 0 34.464 62 ;
        RECT 34.56 0 34.656 62 ;
        RECT 34.752 0 34.848 62 ;
        RECT 34.944 0 35.04 62 ;
        RECT 35.136 0 35.232 62 ;
        RECT 35.328 0 35.424 62 ;
        RECT 35.52 0 35.616 62 ;
        RECT 35.712 0 35.808 62 ;
        RECT 35.904 0 36 62 ;
        RECT 36.096 0 36.192 62 ;
        RECT 36.288 0 36.384 62 ;
        RECT 36.48 0 36.576 62 ;
        RECT 36.672 0 36.768 62 ;
        RECT 36.864 0 36.96 62 ;
        RECT 37.056 0 37.152 62 ;
        RECT 37.248 0 37.344 62 ;
        RECT 37.44 0 37.536 62 ;
        RECT 37.632 0 37.728 62 ;
        RECT 37.824 0 37.92 62 ;
        RECT 38.016 0 38.112 62 ;
        RECT 38.208 0 38.304 62 ;
        RECT 38.4 0 38.496 62 ;
        RECT 38.592 0 38.688 62 ;
        RECT 38.784 0 38.88 62 ;
        RECT 38.976 0 39.072 62 ;
        RECT 39.168 0 39.264 62 ;
        RECT 39.36 0 39.456 62 ;
        RECT 39.552 0 39.648 62 ;
        RECT 39.744 0 39.84 62 ;
        RECT 39.936 0 40.224 62 ;
        RECT 40.32 0 40.416 62 ;
        RECT 40.512 0 40.608 62 ;
        RECT 40.704 0 40.8 62 ;
        RECT 40.896 0 40.992 62 ;
        RECT 41.088 0 41.184 62 ;
        RECT 41.28 0 41.376 62 ;
        RECT 41.472 0 41.568 62 ;
        RECT 41.664 0 41.76 62 ;
        RECT 41.856 0 41.952 62 ;
        RECT 42.048 0 42.144 62 ;
        RECT 42.24 0 42.336 62 ;
        RECT 42.432 0 42.528 62 ;
        RECT 42.624 0 42.72 62 ;
        RECT 42.816 0 42.912 62 ;
        RECT 43.008 0 43.104 62 ;
        RECT 43.2 0 43.296 62 ;
        RECT 43.392 0 43.488 62 ;
        RECT 43.584 0 43.68 62 ;
        RECT 43.776 0 43.872 62 ;
        RECT 43.968 0 44.064 62 ;
        RECT 44.16 0 44.256 62 ;
        RECT 44.352 0 44.448 62 ;
        RECT 44.544 0 44.64 62 ;
        RECT 44.736 0 44.832 62 ;
        RECT 44.928 0 45.024 62 ;
        RECT 45.12 0 45.216 62 ;
        RECT 45.312 0 45.408 62 ;
        RECT 45.504 0 45.6 62 ;
        RECT 45.696 0 45.792 62 ;
        RECT 45.888 0 45.984 62 ;
        RECT 46.08 0 46.176 62 ;
        RECT 46.272 0 46.368 62 ;
        RECT 46.464 0 46.56 62 ;
        RECT 46.656 0 46.752 62 ;
        RECT 46.848 0 46.944 62 ;
        RECT 47.04 0 47.136 62 ;
        RECT 47.232 0 47.328 62 ;
        RECT 47.424 0 47.52 62 ;
        RECT 47.616 0 47.712 62 ;
        RECT 47.808 0 47.904 62 ;
        RECT 48 0 48.096 62 ;
        RECT 48.192 0 48.288 62 ;
        RECT 48.384 0 48.48 62 ;
        RECT 48.576 0 48.672 62 ;
        RECT 48.768 0 48.864 62 ;
        RECT 48.96 0 49.056 62 ;
        RECT 49.152 0 49.248 62 ;
        RECT 49.344 0 49.44 62 ;
        RECT 49.536 0 49.632 62 ;
        RECT 49.728 0 49.824 62 ;
        RECT 49.92 0 50.016 62 ;
        RECT 50.112 0 50.208 62 ;
        RECT 50.304 0 50.4 62 ;
        RECT 50.496 0 50.592 62 ;
        RECT 50.688 0 50.784 62 ;
        RECT 50.88 0 50.976 62 ;
        RECT 51.072 0 51.168 62 ;
        RECT 51.264 0 51.36 62 ;
        RECT 51.456 0 51.552 62 ;
        RECT 51.648 0 51.744 62 ;
        RECT 51.84 0 51.936 62 ;
        RECT 52.032 0 52.128 62 ;
        RECT 52.224 0 52.32 62 ;
        RECT 52.416 0 52.512 62 ;
        RECT 52.608 0 52.704 62 ;
        RECT 52.8 0 52.896 62 ;
        RECT 52.992 0 53.088 62 ;
        RECT 53.184 0 53.28 62 ;
        RECT 53.376 0 53.472 62 ;
        RECT 53.568 0 53.664 62 ;
        RECT 53.76 0 53.856 62 ;
        RECT 53.952 0 54.048 62 ;
        RECT 54.144 0 54.24 62 ;
        RECT 54.336 0 54.432 62 ;
        RECT 54.528 0 54.624 62 ;
        RECT 54.72 0 54.816 62 ;
        RECT 54.912 0 55.008 62 ;
        RECT 55.104 0 55.2 62 ;
        RECT 55.296 0 55.392 62 ;
        RECT 55.488 0 55.584 62 ;
        RECT 55.68 0 55.776 62 ;
        RECT 55.872 0 55.968 62 ;
        RECT 56.064 0 56.16 62 ;
        RECT 56.256 0 56.352 62 ;
        RECT 56.448 0 56.544 62 ;
        RECT 56.64 0 56.736 62 ;
        RECT 56.832 0 56.928 62 ;
        RECT 57.024 0 57.12 62 ;
        RECT 57.216 0 57.312 62 ;
        RECT 57.408 0 57.504 62 ;
        RECT 57.6 0 57.696 62 ;
        RECT 57.792 0 57.888 62 ;
        RECT 57.984 0 58.08 62 ;
        RECT 58.176 0 58.272 62 ;
        RECT 58.368 0 58.464 62 ;
        RECT 58.56 0 58.656 62 ;
        RECT 58.752 0 58.848 62 ;
        RECT 58.944 0 59.04 62 ;
        RECT 59.136 0 59.232 62 ;
        RECT 59.328 0 59.424 62 ;
        RECT 59.52 0 59.616 62 ;
        RECT 59.712 0 59.808 62 ;
        RECT 59.904 0 60 62 ;
        RECT 60.096 0 60.192 62 ;
        RECT 60.288 0 60.384 62 ;
        RECT 60.48 0 60.576 62 ;
        RECT 60.672 0 60.768 62 ;
        RECT 60.864 0 60.96 62 ;
        RECT 61.056 0 61.152 62 ;
        RECT 61.248 0 61.344 62 ;
        RECT 61.44 0 61.536 62 ;
        RECT 61.632 0 61.728 62 ;
        RECT 61.824 0 61.92 62 ;
  END
END laterite_trc

END LIBRARY
