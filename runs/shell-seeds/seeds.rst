Seeds
=====

The committed seed is seed1. The set passes: the committed seed passes and 3 of 3 others pass.

======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============
Run     Result  core_clock (MHz)  rgmii_rx_clock$TRELLIS_IO_IN (MHz)  rgmii_tx_source (MHz)  side_a.receive_clock (MHz)  side_b.receive_clock (MHz)  transmit_a_clock (MHz)  transmit_b_clock (MHz)  Worst hold (ns)
======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============
seed1   pass    108.3 / 75.0      221.1 / 125.0                       266.2 / 125.0          187.3 / 150.0               199.2 / 150.0               195.1 / 150.0           196.1 / 150.0           0.241
seed7   pass    104.3 / 75.0      227.4 / 125.0                       261.4 / 125.0          205.5 / 150.0               180.7 / 150.0               194.0 / 150.0           196.2 / 150.0           0.241
seed19  pass    107.3 / 75.0      228.5 / 125.0                       272.4 / 125.0          192.1 / 150.0               188.4 / 150.0               192.6 / 150.0           186.6 / 150.0           0.241
seed42  pass    109.1 / 75.0      237.7 / 125.0                       240.2 / 125.0          182.9 / 150.0               192.3 / 150.0               193.8 / 150.0           189.8 / 150.0           0.241
======  ======  ================  ==================================  =====================  ==========================  ==========================  ======================  ======================  ===============

