a69875c74b46d1ee488503f7ff75f5b5d5e870463ca74b38f22cd3ba907079c7  6_final.def
1deb7e9e913d31910b5af2caa16abb3858221993a89d47d8514100b126394e10  6_final.v
