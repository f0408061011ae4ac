# fails: invariant "media names only data that media holds" failed
s/^  EPOCH_GATE: true;/  EPOCH_GATE: false;/
