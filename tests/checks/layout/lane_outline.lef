VERSION 5.8 ;
MACRO blic_lane
  CLASS BLOCK ;
  SIZE 73.008 BY 108.54 ;
END blic_lane
END LIBRARY
