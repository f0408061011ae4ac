# fails: deadlock
s/^  LATE_CLOSE: true;/  LATE_CLOSE: false;/
