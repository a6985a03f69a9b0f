ecf9f5d3b3b36fc331d283fd54f9c127271e29e8e7c209c1746eafd09c63fefd  6_final.def
e3785c3d483dea37432bd8112277c573d3cbcc8a5dadb41e7ca2f0f8e83afe0c  6_final.v
