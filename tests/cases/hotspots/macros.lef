VERSION 5.7 ;
MACRO fakeregfile_128x64
  FOREIGN fakeregfile_128x64 0 0 ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
END LIBRARY
