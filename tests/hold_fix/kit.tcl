set P $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {seq invbuf} { read_liberty $out/$lib.lib }
