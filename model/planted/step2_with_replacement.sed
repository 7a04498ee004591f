s/x2 = (scaled < start1) ? scaled : scaled + weight1;/x2 = scaled;/
