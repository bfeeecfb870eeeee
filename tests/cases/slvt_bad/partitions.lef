VERSION 5.8 ;
MACRO lane_pair
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
END lane_pair
MACRO reorder_crossbar
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
END reorder_crossbar
END LIBRARY
