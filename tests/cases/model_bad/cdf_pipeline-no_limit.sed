# fails: invariant "every allocated block is below the limit in media" failed
s/^  LIMIT_GATE: true;/  LIMIT_GATE: false;/
