# Drop one carry word from the last reduction level
s/result.sum = s5 ^ c5 ^ c4;/result.sum = s5 ^ c5;/
