e210bec4644b8aad4724511e7ffd8a0feff079ceeddd1babc798413d0c01babd  synth/idc_chip.v
38df41359a5e316d616d0aee63c80d1dd19468e868ef10466b2cc9c01e1556cd  pnr/final.def
