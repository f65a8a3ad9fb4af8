Seeds
=====

The committed seed is seed1. The set passes: the committed seed passes and 3 of 3 others pass.

======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============
Run     Result  core_clock (MHz)  rgmii_rx_clock$TRELLIS_IO_IN (MHz)  rgmii_tx_source (MHz)  side_a.receive_clock (MHz)  side_b.receive_clock (MHz)  transmit_a_clock (MHz)  transmit_b_clock (MHz)  Worst hold (ns)
======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============
seed1   pass    101.2 / 75.0      212.7 / 125.0                       223.8 / 125.0          197.1 / 150.0               193.2 / 150.0               187.5 / 150.0           190.9 / 150.0           0.241
seed7   pass    110.0 / 75.0      228.4 / 125.0                       263.0 / 125.0          194.4 / 150.0               194.5 / 150.0               185.7 / 150.0           195.8 / 150.0           0.241
seed19  pass    105.4 / 75.0      215.2 / 125.0                       243.5 / 125.0          189.6 / 150.0               199.5 / 150.0               192.7 / 150.0           197.4 / 150.0           0.241
seed42  pass    102.6 / 75.0      213.4 / 125.0                       209.7 / 125.0          196.8 / 150.0               196.4 / 150.0               195.0 / 150.0           191.8 / 150.0           0.241
======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============

