s/read_gray <= gray_of(binary_of(read_gray) + 3'd1);/read_gray <= gray_of(read_next);/
