s/(offset_k = 3.\(k\) - check_own_bucket;)/$1\n        if (j == 5 && k == 4) offset_k[0] = ~offset_k[0];/g
