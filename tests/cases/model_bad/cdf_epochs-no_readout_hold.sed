# fails: invariant "media names only data that media holds" failed
s/^  READOUT_HOLD: true;/  READOUT_HOLD: false;/
