e0327d481b16efa04d77d3637078f4e058f8bb5ab800e5e3059ac4cd5d9012ad  6_final.def
1f7fac11cd7fa563b316aa25b92b66d8f11ecc507d3b85155b5f2ef5aa99181b  6_final.v
