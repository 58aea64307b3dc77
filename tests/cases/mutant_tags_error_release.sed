# Sign-off mutant of the partition: slot 6's error flag inverted as the slot is released
s/^\(          state\[slot\]      <= INVALID;\)$/\1\
          if (slot == 6) error[slot] <= !error[slot];/
