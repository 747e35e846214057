s/(digit_one\[i\] && operand\[(j < 24) ? j : 23\])/(digit_one[i] \&\& operand[(j < 24) ? j : 23] \&\& !(i == 3 \&\& j == 15))/
