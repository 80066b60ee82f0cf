s/^\(      prompt_range\[p\] = .*\[11:0\]\) < coinc_width);$/\1 <= coinc_width);/
