# Partition mutant that a port shows: slot 6's error flag inverted as a fill beat lands
/^            error\[slot\] <= 1'b1;$/{
n
s/^          end$/&\
          if (slot == 6) error[slot] <= !(error[slot] || fill_error);/
}
