# Floorplan check input that breaks each rule
#
# Expected failures: utilisation, aspect, memory counts, a band macro turned by 90 degrees and
# overlapping a delay macro that leaves the core, supply pins on no net, the sensor away from
# its place with a cell in its margin and no blockage, M2 and M8 wires over it, s_axis_tvalid
# on the north edge, scan_out[0] on M8, an unswapped flop, a spare flop on the hop from
# scan_in[0], chain 0 ending on a synchroniser's first stage, chains 1 to 7 missing, and scan
# enables off the scan_en tree.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57510 FS DO 2182 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_sensor thermal_sensor + FIXED ( 10000 30000 ) N ;
- u_band fakeregfile_128x64 + FIXED ( 60000 4000 ) W ;
- u_delay fakeram_256x128 + FIXED ( 70000 2160 ) N ;
- u_near BUFx2_ASAP7_75t_L + PLACED ( 35000 30240 ) N ;
- spare_0_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 35000 2160 ) N ;
- u_first SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
- u_second SDFHx1_ASAP7_75t_L + PLACED ( 45000 2160 ) N ;
- u_sensor_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 2160 ) N ;
- u_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 55000 2160 ) N ;
- u_gate ICGx1_ASAP7_75t_L + PLACED ( 40000 57510 ) FS ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30000 0 ) N ;
- sensor_clk + NET sensor_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 31000 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 60000 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 22000 60000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 24000 60000 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -20 0 ) ( 20 160 ) + PLACED ( 26000 60000 ) S ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 28000 60000 ) S ;
END PINS

NETS 11 ;
- clk ( PIN clk ) ( spare_0_0_flop CLK ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) ( u_gate CLK ) ;
- sensor_clk ( PIN sensor_clk ) ( u_sensor_flop CLK ) ( u_sensor clk ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ( u_first D ) ( u_gate ENA ) ;
- scan_en ( PIN scan_en ) ( u_first SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( spare_0_0_flop SI ) ;
- spare_out ( spare_0_0_flop QN ) ( u_first SI ) ;
- first_out ( u_first QN ) ( u_second SI ) ( u_plain D ) ;
- scan_out[0] ( u_second QN ) ( PIN scan_out[0] ) ;
- crossing ( u_sensor_flop QN ) ( u_second D ) ( u_near A ) ;
- over_sensor ( u_near Y ) ( u_sensor start )
  + ROUTED M2 ( 12000 39000 ) ( 30000 * )
  NEW M8 ( 12000 41000 ) ( 30000 * ) ;
- test_mode ( PIN test_mode ) ;
END NETS

END DESIGN
