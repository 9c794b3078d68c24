s/^(:Top planned cells:).*/\1 about twenty-three thousand/
