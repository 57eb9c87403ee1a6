VERSION 5.8 ;
MACRO mcw_plane
  CLASS BLOCK ;
  SIZE 150.000 BY 150.000 ;
END mcw_plane
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 33.440 BY 42.000 ;
END fakeram_256x128
END LIBRARY
