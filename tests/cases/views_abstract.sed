s/^\(  SIZE [0-9.]*\) BY .*/\1 BY 100 ;/
/^  PIN mac_ready$/,/^  END mac_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/
/^  PIN VSS$/,/^  END VSS$/s/USE GROUND/USE SIGNAL/
/^    LAYER M3 ;$/,/RECT/d
