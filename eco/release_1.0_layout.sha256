d55a6aab4299e3c894c079eb0f3dadb3225c2b267fa30ccb6e84fa25d56551cf  6_final.def
38e60d62e13b40f4971441e87793f4613cf3bcd4d204b3d52b76868cd941bf76  6_final.v
